# Ties the power sequencer's test_mode input to 0, so that pwr_sw_req is no
# longer held during scan. A synthesized netlist has the sequencer as the
# instance u_seq with a test_mode pin. A flat one has its cells under names
# that begin with \u_seq/, fed from the test_mode port through input, fanout
# and delay buffers. Read the netlist twice:
#
#   awk -f sequencer_test_mode.awk NETLIST NETLIST > CASE
#
# It fails when it changes no connection.

function pin_net(text, pin,    start, rest) {
  start = index(text, "." pin "(")
  if (start == 0)
    return ""
  rest = substr(text, start + length(pin) + 2)
  rest = substr(rest, 1, index(rest, ")") - 1)
  gsub(/^ +| +$/, "", rest)
  return rest
}

# The nets that carry test_mode: the port and every buffer output behind it.
function follow(net,    count, outs, i) {
  if (net in carries)
    return
  carries[net] = 1
  count = split(drives[net], outs, SUBSEP)
  for (i = 1; i <= count; i++)
    if (outs[i] != "")
      follow(outs[i])
}

# PASS 1: buffer inputs and outputs
FNR == NR {
  if ($1 ~ /^sg13g2_(buf|dlygate)/) {
    statement = ""
    buffering = 1
  }
  if (buffering) {
    statement = statement " " $0
    if (index($0, ";")) {
      buffering = 0
      a = pin_net(statement, "A")
      x = pin_net(statement, "X")
      if (a != "" && x != "")
        drives[a] = drives[a] SUBSEP x
    }
  }
  next
}

# PASS 2: the sequencer's connections to those nets
FNR == 1 {
  follow("test_mode")
}

$0 ~ /^ *[A-Za-z_][A-Za-z0-9_$]* +[^ .]/ && index($0, "(") {
  sequencer = ($2 == "u_seq" || index($2, "\\u_seq/") == 1)
}

sequencer {
  for (net in carries) {
    while ((at = index($0, "(" net ")")) > 0) {
      $0 = substr($0, 1, at) "1'b0" substr($0, at + length(net) + 1)
      tied++
    }
  }
}

sequencer && index($0, ";") {
  print
  sequencer = 0
  next
}

{ print }

END {
  if (tied == 0)
    exit 1
}
