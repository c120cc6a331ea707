# Raises every value of every marker in a report of the stricter antenna
# deck by a quarter, so that a gate at the metal limit's 200 reads 250, over
# the 220 that may stand. A report without markers gives no case.
/<item>/ { inside = 1 }
/<\/item>/ { inside = 0 }
inside && /<value>\[#[a-z0-9_]+\] float: / {
  match($0, /float: [-0-9.e+]+/)
  value = substr($0, RSTART + 7, RLENGTH - 7) * 1.25
  $0 = substr($0, 1, RSTART + 6) sprintf("%.9g", value) substr($0, RSTART + RLENGTH)
}
{ print }
