set failures 0

proc result {passed name detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check that stops on an error is a failure.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result 0 $name "cannot run: $message"
  }
}
