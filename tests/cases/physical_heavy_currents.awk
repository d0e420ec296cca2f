# Supply-grid currents at forty times their value
BEGIN { FS = ","; OFS = "," }
NR == 1 { print; next }
{ $7 = sprintf("%.3e", 40 * $7); print }
