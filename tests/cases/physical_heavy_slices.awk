# Slice loads at four times their current
/^#/ { print; next }
{ printf "%s %s %.6e\n", $1, $2, 4 * $3 }
