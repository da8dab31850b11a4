# Status of one read-back run: each step that worked is noted, and the first that fails ends the run.
# The caller sets out before sourcing this file.
set status [open $out.status w]

proc miss {what} {
  global status
  puts $status "FAIL $what"
  close $status
  exit 1
}

proc note {what} {
  global status
  puts $status "ok $what"
  flush $status
}

# The capture hands back an error as its text, so both are looked for.
proc faults_in {text} {
  regexp -all -inline -line -nocase {^.*(warning|error).*$} $text
}
