# fab_clk's tree sized for the least mean arrival
# The bus ports' budgets count from fab_clk's mean arrival at its registers,
# and the bound from fab_rst_n to its synchronizer keeps only what that
# arrival leaves of it. The tree builder sizes for skew and power, so each
# buffer of fab_clk's tree then takes the kit's size that gives the least
# mean arrival at the slow corner, in tree order, over two passes. No buffer
# is taken out: the one before the address gate alone lowered the mean by
# 0.013 ns more, but three spare flops then reserved leaves beyond 150 um.
namespace eval fab_clk_sizes {
  variable sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}

proc fab_clk_sizes::mean {} {
  estimate_parasitics -placement
  set found [::clock_arrival::sinks fab_clk]
  if { [dict exists $found slow] } {
    return [::clock_arrival::mean [dict get $found slow]]
  }
  return [::clock_arrival::mean [lindex [dict values $found] 0]]
}

proc fab_clk_sizes::output {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc fab_clk_sizes::buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set out [output $inst]
    if { $out == "NULL" || [$out getSigType] != "CLOCK" } {
      continue
    }
    if { [string match sg13g2_buf_* $master] } {
      lappend found $inst
    }
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master] } {
      lappend found {*}[buffers $out]
    }
  }
  return $found
}

set block [ord::get_db_block]
set fab_clk_net [[$block findBTerm fab_clk] getNet]
set start [fab_clk_sizes::mean]
set best $start

# sizes
set resized 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  foreach buffer [fab_clk_sizes::buffers $fab_clk_net] {
    set keep [[$buffer getMaster] getName]
    foreach size $fab_clk_sizes::sizes {
      if { $size == $keep } {
        continue
      }
      replace_cell $buffer $size
      set trial [fab_clk_sizes::mean]
      if { $trial < $best - 0.0005 } {
        set best $trial
        set keep $size
        incr resized
      }
      replace_cell $buffer $keep
    }
  }
}
estimate_parasitics -placement
puts [format "fab_clk tree: mean arrival %.3f ns at slow before, %.3f after, %d resizes" \
  $start [fab_clk_sizes::mean] $resized]
