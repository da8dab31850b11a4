# Shared by the drivers of the flat timing and clock tree checks: settings from the environment, and
# timer sessions run side by side, each in its own folder with its items.txt.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Runs script in the timer once for each session, at most jobs at a time. sessions is a list of
# folder and environment pairs; each folder is emptied first and gets the session's log. Returns
# the wall time in seconds.
proc run_sessions {timer script jobs sessions} {
  set started [clock milliseconds]
  set running {}
  foreach {folder environment} $sessions {
    file delete -force $folder
    file mkdir $folder
    dict for {name value} $environment {
      set ::env($name) $value
    }
    lappend running [open |[list {*}$timer $script >& $folder/session.log] w]
    if {[llength $running] >= $jobs} {
      catch {close [lindex $running 0]}
      set running [lrange $running 1 end]
    }
  }
  foreach channel $running {
    catch {close $channel}
  }
  return [expr {([clock milliseconds] - $started) / 1000.0}]
}

# The items that a session wrote, and how it ended: done, stopped (it gave up after a failing
# item) or cut (no last line: it crashed or never started). The cut case carries its log's tail.
proc session_items {folder} {
  set items {}
  set end cut
  if {[file readable $folder/items.txt]} {
    set handle [open $folder/items.txt]
    foreach line [split [read $handle] "\n"] {
      if {$line eq "done" || $line eq "stopped"} {
        set end $line
      } elseif {$line ne ""} {
        lappend items $line
      }
    }
    close $handle
  }
  if {$end eq "cut"} {
    set tail ""
    catch {set tail [exec tail -3 $folder/session.log]}
    set end [list cut "the session ended early: [string range [string map {"\n" " | "} $tail] 0 400]"]
  }
  return [list $items $end]
}
