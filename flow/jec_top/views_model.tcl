# Each session loads its own corner alone. With several corners loaded, the
# fast model took the slow corner's clock to output and hid hold misses.
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
set session_sdc $::env(SDC)
set session_db ROUTED_DB
source flow/common/session.tcl

# CONSTRAINTS
# Written as read, with each port budget fixed to a register of this
# layout's clock tree, so the file stands without the flow's procedures.
if {[info exists ::env(WRITTEN_SDC)]} {
  write_sdc $::env(WRITTEN_SDC)
}

# PARASITICS
# Extraction refuses a layout with shorts or opens. An estimate in its place
# would pass for the routed wires, so the stage stops instead. The kit's rules
# hold one model, so one extraction serves every corner.
if {[info exists ::env(WRITTEN_SPEF)]} {
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $unrouted]} {
    error "views: [llength $unrouted] signal nets have no wires (first [lindex $unrouted 0]), so the database is not routed"
  }
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    error "views: extraction refuses the routed layout, so no SPEF and no timing model is written ($message)"
  }
  set spef $::env(WRITTEN_SPEF)
  write_spef $spef

  set file [open $spef]
  set extracted 0
  while {[gets $file line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr extracted }
  }
  close $file
  if {$extracted < $routed} {
    error "views: $spef holds $extracted nets of the $routed routed ones"
  }
  puts "Views: SPEF of $extracted nets"
}

# PORT TIMING
# Worst slack of each group of ports at this corner, from the functional
# constraints with their port drivers, for the integration notes
if {[info exists ::env(PORT_REPORT)]} {
  read_spef $::env(SPEF)
  set groups {
    candidates {input {cand_* rst_n}}
    results {output res_*}
    fabric_inputs {input {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}}
    fabric_outputs {output {ahb_hreadyout ahb_hresp ahb_hrdata*}}
  }
  set report [open $::env(PORT_REPORT) w]
  puts $report "corner $::env(CORNER)"
  dict for {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports $patterns]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
      } else {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint]
      }
      if {[llength $paths] == 0} {
        error "views: no $check path at the $group ports"
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      puts $report [format "%s %s %.1f ps %s to %s" $group $check [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $report
}

# TIMING MODEL
# Every driver with a load must have extracted wires, or the model would time
# it at no load. The report also lists outputs left open, such as a full
# adder's unused carry, which are passed over.
if {[info exists ::env(LIBERTY)]} {
  read_spef $::env(SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set bterm [$block findBTerm $name]
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } elseif {$slash > 0 && $inst ne "NULL" && [$inst findITerm [string range $name $slash+1 end]] ne "NULL"} {
      set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
    } else {
      error "views: no pin $name in the database"
    }
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "views: [llength $missing] drivers have no wires in $::env(SPEF) (first [lindex $missing 0])"
  }

  report_clock_latency -include_internal_latency -digits 1
  write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(LIBERTY)
}
