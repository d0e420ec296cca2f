# Slice loads at ten times their current
/^#/ { print; next }
{ printf "%s %s %.6e\n", $1, $2, 10 * $3 }
