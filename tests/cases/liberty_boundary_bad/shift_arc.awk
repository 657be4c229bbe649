# Liberty model with one setup arc 20 ps too long
# The arc is that of the input named by -v pin for a rising input, and every entry of its table moves.

function shifted(line,    result, number) {
  result = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?/)) {
    number = substr(line, RSTART, RLENGTH)
    result = result substr(line, 1, RSTART - 1) sprintf("%.4f", number + 20)
    line = substr(line, RSTART + RLENGTH)
  }
  return result line
}

BEGIN {
  if (pin == "") {
    print "shift_arc: no pin given, run with -v pin=NAME" > "/dev/stderr"
    exit 1
  }
  header = "pin(\"" pin "\")"
}

index($0, header) { in_pin = 1 }
in_pin && /timing_type : setup_rising/ { in_setup = 1 }
in_setup && /rise_constraint/ { in_table = 1 }
in_table && /values/ { started = 1 }
in_table && started {
  print shifted($0)
  if ($0 ~ /\);/) {
    in_pin = in_setup = in_table = started = 0
    done = 1
  }
  next
}
{ print }

END {
  if (!done) {
    print "shift_arc: no setup arc of " pin > "/dev/stderr"
    exit 1
  }
}
