# worst setup and hold slack of each port group, one line a group and check
# The resets are split by the clock that captures them, since each clock's paths carry a requirement
# of their own.
set port_groups {
  cmp in {cmp_*} {}
  seq in {seq_valid seq_start seq_vaddr* seq_label*} {}
  seq out {seq_ready} {}
  dec out {dec_*} {}
  ahb in {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*} {}
  ahb out {ahb_hrdata* ahb_hreadyout ahb_hresp} {}
  fab_rst_n/fab_clk in {fab_rst_n} fab_clk
  fab_rst_n/vec_clk in {fab_rst_n} vec_clk
  vec_rst_n/vec_clk in {vec_rst_n} vec_clk
  vec_rst_n/fab_clk in {vec_rst_n} fab_clk
  scan in {scan_en scan_mode scan_in*} {}
  scan out {scan_out*} {}
}

proc report_port_groups {file label} {
  global port_groups
  set handle [open $file w]
  foreach {group direction patterns clock} $port_groups {
    set ports [get_ports -quiet $patterns]
    set ports [lsearch -all -inline -exact -not [lmap port $ports {
      expr {[get_property $port direction] eq ($direction eq "in" ? "input" : "output") ? $port : ""}
    }] ""]
    set way [expr {$direction eq "in" ? "-from" : "-to"}]
    set capture [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
    foreach {check side} {setup max hold min} {
      set slack none
      set point ""
      if {[llength $ports]} {
        foreach path [find_timing_paths $way $ports {*}$capture -path_delay $side -group_path_count 1 -sort_by_slack] {
          set value [get_property $path slack]
          if {[string is double -strict $value] && ($slack eq "none" || $value < $slack)} {
            set slack [format %.3f $value]
            set point [get_full_name [get_property $path [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]]
          }
        }
      }
      puts $handle [join [list $label $group $direction $check [llength $ports] $slack $point] \t]
    }
  }
  close $handle
}
