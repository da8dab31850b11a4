# usage: tclsh checks/clock_tree.tcl, from checks/clock_tree.mk
# env: CLOCK_TIMER, CLOCK_OUT, CLOCK_CORNERS, CLOCK_JOBS, CLOCK_SDC, CLOCK_COPIES, CLOCK_PART_NETLIST,
#      CLOCK_TOP_NETLIST, CLOCK_BOUNDS, and by corner (slow PATH typ PATH fast PATH) CLOCK_CORNER_LIBS,
#      CLOCK_PART_SPEFS, CLOCK_TOP_SPEFS

set here [file dirname [file normalize [info script]]]
source $here/common/sessions.tcl
set timer $::env(CLOCK_TIMER)
set out [file normalize [setting CLOCK_OUT build/clock_tree]]
set corners [setting CLOCK_CORNERS "slow typ fast"]
set jobs [setting CLOCK_JOBS 3]
set copies [setting CLOCK_COPIES "u_part_nw u_part_ne u_part_sw u_part_se"]
set bounds [setting CLOCK_BOUNDS ""]
file mkdir $out

set passed 0
set failed 0
set lines {}

proc judge {key ok detail} {
  global passed failed lines
  set line "$key [expr {$ok ? {PASS} : {FAIL}}] $detail"
  incr [expr {$ok ? {passed} : {failed}}]
  puts $line
  lappend lines $line
}

proc ns {value} {
  format %.3f $value
}

# bounds, each a positive time in ns
set needed {skew spread offset}
foreach corner $corners {
  lappend needed insertion_vec_clk_$corner insertion_fab_clk_$corner
}
set bad {}
foreach name $needed {
  if {![dict exists $bounds $name] || ![string is double -strict [dict get $bounds $name]] \
    || [dict get $bounds $name] <= 0} {
    lappend bad $name
  }
}
if {[llength $bad] || [llength $bounds] % 2} {
  judge clock-bounds 0 "CLOCK_BOUNDS lacks a valid [join $bad {, }] in '$bounds'"
  puts "$passed passed, $failed failed"
  exit 1
}

# one session for each corner, at most CLOCK_JOBS at a time
foreach name {CLOCK_PART_NETLIST CLOCK_TOP_NETLIST CLOCK_SDC} {
  set ::env($name) [setting $name ""]
}
set ::env(CLOCK_COPIES) $copies
set runs {}
foreach corner $corners {
  set environment [dict create CLOCK_CORNER $corner CLOCK_SESSION_DIR $out/$corner]
  foreach {name list} {CLOCK_LIBS CLOCK_CORNER_LIBS CLOCK_PART_SPEF CLOCK_PART_SPEFS CLOCK_TOP_SPEF CLOCK_TOP_SPEFS} {
    set given [setting $list ""]
    dict set environment $name [expr {[dict exists $given $corner] ? [dict get $given $corner] : ""}]
  }
  lappend runs $out/$corner $environment
}
set elapsed [run_sessions $timer $here/clock_tree/session.tcl $jobs $runs]

# items of each session, then its figures
set levels [list top {*}$copies]
set table {}
foreach corner $corners {
  set folder $out/$corner
  lassign [session_items $folder] items end
  foreach line $items {
    judge {*}$line
  }
  if {[lindex $end 0] eq "cut"} {
    judge clock-$corner-run 0 [lindex $end 1]
  }
  if {$end ne "done"} {
    continue
  }

  # clock level kind count minimum mean maximum
  set found {}
  set handle [open $folder/figures.txt]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign $line clock level kind count minimum mean maximum
    if {[llength $line] != 7 || ![string is integer -strict $count]
      || ![string is double -strict $minimum] || ![string is double -strict $mean] || ![string is double -strict $maximum]} {
      judge clock-$corner-figures 0 "unparsed line in figures.txt: $line"
      continue
    }
    dict set found $clock $level $kind [list $count $minimum $mean $maximum]
  }
  close $handle

  # insertion delay and skew of each level
  foreach clock {vec_clk fab_clk} {
    set reach [expr {$clock eq "vec_clk" ? $levels : "top"}]
    set limit [dict get $bounds insertion_${clock}_$corner]
    foreach level $reach {
      set key clock-$corner-$clock-$level
      if {![dict exists $found $clock $level register]} {
        judge $key-insertion 0 "no register of $level has a rising $clock edge at its clock pin"
        judge $key-skew 0 "no register of $level has a rising $clock edge at its clock pin"
        continue
      }
      lassign [dict get $found $clock $level register] count minimum mean maximum
      set latest $maximum
      set row [list $count $minimum $mean $maximum 0 - - -]
      set srams ""
      if {[dict exists $found $clock $level sram]} {
        lassign [dict get $found $clock $level sram] sram_count sram_minimum sram_mean sram_maximum
        set latest [expr {max($latest, $sram_maximum)}]
        set row [list $count $minimum $mean $maximum $sram_count $sram_minimum $sram_mean $sram_maximum]
        set srams ", $sram_count SRAMs [ns $sram_minimum] to [ns $sram_maximum]"
      }
      dict set table $corner $clock $level $row
      judge $key-insertion [expr {$latest <= $limit}] [join [list \
        "$count registers min [ns $minimum] mean [ns $mean] max [ns $maximum] ns$srams," \
        "latest [ns $latest] against [ns $limit] (margin [ns [expr {$limit - $latest}]])"]]
      set skew [expr {$maximum - $minimum}]
      set limit_skew [dict get $bounds skew]
      judge $key-skew [expr {$skew <= $limit_skew}] \
        "registers [ns $skew] ns against [ns $limit_skew] (margin [ns [expr {$limit_skew - $skew}]])"
    }

    # the fabric clock must stay out of the partitions
    if {$clock eq "fab_clk"} {
      set inside {}
      foreach copy $copies {
        if {[dict exists $found $clock $copy]} {
          lappend inside $copy
        }
      }
      judge clock-$corner-fab_clk-copies [expr {![llength $inside]}] \
        [expr {[llength $inside] ? "fab_clk reaches [join $inside {, }]" : "fab_clk reaches no copy"}]
    }
  }

  # the copies' mean arrivals against each other and against the top's own registers
  set means {}
  foreach copy $copies {
    if {[dict exists $found vec_clk $copy register]} {
      dict set means $copy [lindex [dict get $found vec_clk $copy register] 2]
    }
  }
  set limit [dict get $bounds spread]
  if {[dict size $means] != [llength $copies]} {
    judge clock-$corner-vec_clk-spread 0 "only [dict size $means] of the [llength $copies] copies have clocked registers"
  } else {
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set spread [expr {$latest - $earliest}]
    dict set table $corner spread $spread
    judge clock-$corner-vec_clk-spread [expr {$spread <= $limit}] [join [list \
      "copies' mean arrivals [ns $earliest] to [ns $latest], spread [ns $spread] ns against [ns $limit]" \
      "(margin [ns [expr {$limit - $spread}]])"]]
  }
  set limit [dict get $bounds offset]
  if {[dict exists $found vec_clk top register]} {
    set top_mean [lindex [dict get $found vec_clk top register] 2]
    foreach copy $copies {
      set key clock-$corner-vec_clk-$copy-offset
      if {![dict exists $means $copy]} {
        judge $key 0 "$copy has no clocked registers"
        continue
      }
      set offset [expr {[dict get $means $copy] - $top_mean}]
      dict set table $corner offset $copy $offset
      judge $key [expr {abs($offset) <= $limit}] [join [list \
        "mean [ns [dict get $means $copy]] against the top's [ns $top_mean], [ns $offset] ns against +-[ns $limit]" \
        "(margin [ns [expr {$limit - abs($offset)}]])"]]
    }
  } else {
    judge clock-$corner-vec_clk-offset 0 "the top has no register on vec_clk"
  }
}

# figures for the run record
proc cell {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [ns $value]
  }
  return $value
}
set handle [open $out/clock_tree.txt w]
puts $handle "clock tree figures, written by checks/clock_tree.tcl"
puts $handle "rising edge at the clock pins from the top's clock port, in ns, without the OCV derates"
puts $handle ""
set layout "%-7s %-5s %-9s %9s %7s %7s %7s %7s %5s %7s %7s %7s %7s"
puts $handle [format $layout clock corner level registers min mean max skew srams "sram min" "mean" "max" offset]
foreach clock {vec_clk fab_clk} {
  foreach corner $corners {
    foreach level $levels {
      if {![dict exists $table $corner $clock $level]} continue
      lassign [dict get $table $corner $clock $level] count minimum mean maximum sram_count sram_minimum sram_mean sram_maximum
      set offset [expr {[dict exists $table $corner offset $level] && $clock eq "vec_clk" ? \
        [dict get $table $corner offset $level] : "-"}]
      puts $handle [format $layout $clock $corner $level $count [cell $minimum] [cell $mean] [cell $maximum] \
        [ns [expr {$maximum - $minimum}]] $sram_count [cell $sram_minimum] [cell $sram_mean] [cell $sram_maximum] [cell $offset]]
    }
  }
}
puts $handle ""
foreach corner $corners {
  if {[dict exists $table $corner spread]} {
    puts $handle "$corner: spread of the copies' mean arrivals [ns [dict get $table $corner spread]] ns"
  }
}
puts $handle "offset: a copy's mean register arrival less the top's own; wall time of all sessions [format %.0f $elapsed] s"
puts $handle ""
puts $handle [join $lines "\n"]
close $handle

puts "clock tree: [llength $corners] sessions in [format %.0f $elapsed] s, figures in $out/clock_tree.txt"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
