# Tie low the scan enable of the flop at order 5 of chain 3, which cuts the chain in shift
# Reads the chain listing first and the netlist second.

FNR == NR {
  if ($1 == "3" && $2 == "5") {
    target = $3
    gsub(/\\/, "", target)
  }
  next
}

target != "" && (index($0, " \\" target " ") || index($0, " " target " (")) {
  inside = 1
}

inside && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  inside = 0
  cut++
}

inside && /\);/ {
  inside = 0
}

{
  print
}

END {
  if (cut != 1) {
    exit 1
  }
}
