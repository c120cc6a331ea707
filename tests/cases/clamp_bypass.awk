function connection(text, pin,    start, rest) {
  start = index(text, "." pin "(")
  rest = substr(text, start + length(pin) + 2)
  return substr(rest, 1, index(rest, ")") - 1)
}

function reconnect(text, pin, value,    start, rest) {
  start = index(text, "." pin "(")
  rest = substr(text, start + length(pin) + 2)
  return substr(text, 1, start + length(pin) + 1) value substr(rest, index(rest, ")"))
}

BEGIN {
  if (mode !~ /^(wire|stray|enable|input)$/)
    exit 1
}

# The m_tvalid gate is bit 1 of the stream clamps, in the 84-bit module of a
# synthesized netlist or under its full name in a flat one.
/^module / { stream = ($2 ~ /rbn_iso_and.WIDTH=s32'0*1010100$/) }

collecting || (stream && $2 == "\\g_bit[1].u_and") || $2 == "\\u_clamps/u_stream_iso/g_bit[1].u_and" {
  statement = statement (collecting ? "\n" : "") $0
  collecting = 1
  if (index($0, ";") == 0)
    next
  collecting = 0
  found++

  # WIRED PAST THE GATE
  if (mode == "wire") {
    print reconnect(statement, "X", "")
    print "  assign " connection(statement, "X") " = " connection(statement, "A") " ;"
  }

  # GATE ON A STRAY NET
  if (mode == "stray") {
    print reconnect(statement, "X", "clamp_stray")
    print "  assign " connection(statement, "X") " = " connection(statement, "A") " ;"
  }

  # ENABLE TIED HIGH
  if (mode == "enable")
    print reconnect(statement, "B", "1'b1")

  # CORE OUTPUT LEFT OFF
  if (mode == "input")
    print reconnect(statement, "A", "1'b0")

  statement = ""
  next
}

{ print }

END {
  if (found != 1)
    exit 1
}
