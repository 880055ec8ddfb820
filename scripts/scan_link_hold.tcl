# -----------------------------------------------------------------------------
# scan_link_hold.tcl  Flow hold slack and delays on every scan link
# -----------------------------------------------------------------------------

proc link_fail {message} {
  puts stderr "scan links: $message"
  exit 2
}

proc link_setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    link_fail "$name is not set"
  }
  return $::env($name)
}

proc link_file {path} {
  if {![file isfile $path]} {
    link_fail "missing input $path"
  }
  return [file normalize $path]
}

set root [file dirname [file dirname [file normalize [info script]]]]

# A failed run must not leave an earlier table behind as if it were its own
set out_path [file normalize [link_setting LINK_OUT]]
file delete -force $out_path

set parasitics spef
if {[info exists ::env(LINK_PARASITICS)] && [string trim $::env(LINK_PARASITICS)] ne ""} {
  set parasitics [string trim $::env(LINK_PARASITICS)]
}
if {$parasitics ni {spef placement global_route}} {
  link_fail "LINK_PARASITICS is $parasitics, not spef, placement or global_route"
}

set database [link_file [link_setting LINK_ODB]]
set platform [file join [link_setting FLOW_HOME] platforms asap7]
set nldm     [file join $platform lib NLDM]

# The level decides the macros' views, so the block name is read first
set peek [odb::dbDatabase_create]
if {[catch {odb::read_db $peek $database} message]} {
  link_fail "cannot read $database: $message"
}
if {[$peek getChip] eq "NULL" || [[$peek getChip] getBlock] eq "NULL"} {
  link_fail "$database holds no design"
}
set level [[[$peek getChip] getBlock] getName]
odb::dbDatabase_destroy $peek
if {$level ni {fxt_member gimli_fxt}} {
  link_fail "$database holds $level, which is neither level"
}

# =============================================================================
# Libraries
# =============================================================================

# The flow's slow corner reads the kit's WC set and its fast corner the BC
# set, in the three thresholds that the flow maps to. The macros ship one
# typical view, which serves both, and the top reads the partition's views.
source [link_file [file join [link_setting FLOW_HOME] platforms asap7 liberty_suppressions.tcl]]
define_corners slow fast

foreach {corner kit} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner [link_file $nldm/asap7sc7p5t_[format $group $vt $kit]]
    }
  }
  read_liberty -corner $corner [link_file $nldm/fakeregfile_64x64.lib]
  if {$level eq "gimli_fxt"} {
    read_liberty -corner $corner [link_file $nldm/fakeram7_256x32.lib]
    read_liberty -corner $corner [link_file [file join [link_setting LINK_VIEWS] fxt_member_$corner.lib]]
  }
}

# =============================================================================
# Design, parasitics and constraints
# =============================================================================

set ::env(FXT_SDC_DIR) [file join $root constraints $level]
set flow_sdc [link_file [file join $::env(FXT_SDC_DIR) flow.sdc]]

read_db $database

# With the final SPEF the session is set up as the ECO's: the SDC at load,
# propagated clocks, the SPEF for both corners, then the SDC again once the
# wires are in, so that the port budgets count from the routed tree's mean
# arrival.
if {$parasitics eq "spef"} {
  set spef [link_file [link_setting LINK_SPEF]]
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $flow_sdc
}

# With placement parasitics the session is set up as the tree step's repair,
# with the platform's RC and clock wires on M5. The repair had its wires
# estimated before it read the SDC again, so the port budgets here also count
# from the estimated tree.
if {$parasitics eq "placement"} {
  read_sdc $flow_sdc
  source [link_file [file join $platform setRC.tcl]]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  source $flow_sdc
  estimate_parasitics -placement
}

# The global route step keeps the SDC that the tree step wrote and never
# reads flow.sdc again. The step writes that SDC out unchanged beside its
# database (5_1_grt.sdc).
if {$parasitics eq "global_route"} {
  read_sdc [link_file [file rootname $database].sdc]
  source [link_file [file join $platform setRC.tcl]]
  set_propagated_clock [all_clocks]
  if {![grt::have_routes]} {
    link_fail "$database holds no global routes"
  }
  estimate_parasitics -global_routing
}

foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    link_fail "clock [get_name $clock] is not propagated"
  }
}

# =============================================================================
# Scan-link endpoints
# =============================================================================

# Every scan flop's SI, the scan_out ports, and at the top the partitions'
# scan_in pins
set expected {}
foreach cell [get_cells *] {
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict set expected [get_full_name $cell]/SI flop
  }
}
foreach port [get_ports {scan_out[*]}] {
  dict set expected [get_full_name $port] port
}
if {$level eq "gimli_fxt"} {
  foreach pin [get_pins {u_member*/scan_in[*]}] {
    dict set expected [get_full_name $pin] partition
  }
}
if {![dict size $expected]} {
  link_fail "no scan-link endpoint found in $database"
}

proc instance_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} instance
  return $instance
}

# =============================================================================
# Paths
# =============================================================================

# Every figure is read off the paths before anything else is asked of the
# timer, because a later query leaves the path objects unreadable.
set figures {}
foreach corner {slow fast} {
  set ends [find_timing_paths -path_delay min -scenes $corner \
    -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {![dict exists $expected $endpoint]} { continue }
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $figures $endpoint $corner]
        && [dict get $figures $endpoint $corner slack] <= $slack} {
      continue
    }
    set record [dict create slack $slack]

    # Start, hold buffers and other cells on the fast corner's path
    if {$corner eq "fast"} {
      set points [get_property $end points]
      set start  [get_full_name [[lindex $points 0] pin]]
      set buffers {}
      set delay   0.0
      set others  {}
      set previous ""
      foreach point $points {
        set pin_name [get_full_name [$point pin]]
        set instance [instance_of $pin_name]
        if {$previous ne "" && [lindex $previous 0] eq $instance && $instance ne $pin_name} {
          set cell_delay [expr {([$point arrival] - [lindex $previous 1]) * 1e12}]
          if {[regexp {^hold[0-9]+$} $instance]} {
            lappend buffers $instance
            set delay [expr {$delay + $cell_delay}]
          } elseif {$instance ne [instance_of $start]} {
            lappend others $instance
          }
        }
        set previous [list $instance [$point arrival]]
      }
      dict set record start      $start
      dict set record buffers    [llength $buffers]
      dict set record delay      $delay
      dict set record others     [llength $others]
      dict set record clock      [get_name [$end target_clk]]
      dict set record flop       [expr {[string match */QN $start] && [dict get $expected $endpoint] eq "flop"}]
      dict set record bare       [expr {[llength $points] == 2 && [dict get $record flop]}]
      if {[dict get $record flop]} {
        dict set record output_arrival  [expr {[[lindex $points 0] arrival] * 1e12}]
        dict set record input_arrival   [expr {[[lindex $points end] arrival] * 1e12}]
        dict set record capture_clock   [expr {[$end target_clk_delay] * 1e12}]
        dict set record hold_time       [expr {[$end margin] * 1e12}]
        dict set record required        [expr {[$end data_required_time] * 1e12}]
      }
    }
    dict set figures $endpoint $corner $record
  }
}

dict for {endpoint kind} $expected {
  foreach corner {slow fast} {
    if {![dict exists $figures $endpoint $corner]} {
      link_fail "$endpoint has no hold path at the $corner corner"
    }
  }
}

# =============================================================================
# Links from a flop
# =============================================================================

# The launch clock's arrival is read at the flop's clock pin. The earliest
# arrival over both corners is the fast one, as on the path.
set ui_seconds [sta::time_ui_sta 1.0]
set clock_example {}
dict for {endpoint corners} $figures {
  set record [dict get $corners fast]
  if {![dict get $record flop]} { continue }
  set clock_pin [instance_of [dict get $record start]]/CLK
  set launch [get_property [get_pins $clock_pin] arrival_min_rise]
  if {![string is double -strict $launch] || abs($launch) > 1e20} {
    link_fail "no clock arrives at $clock_pin"
  }
  dict set figures $endpoint fast launch_clock [expr {$launch * $ui_seconds * 1e12}]
  if {![dict exists $clock_example [dict get $record clock]]} {
    dict set clock_example [dict get $record clock] $endpoint
  }
}

# The timer gives no accessor for the uncertainty, so it is read from one
# link's report for each clock. Pessimism removal is then what is left
# between the capture clock and the required time.
set uncertainty {}
dict for {clock endpoint} $clock_example {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes fast -to [get_pins $endpoint] -format full -digits 4
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> value]} {
    link_fail "no clock uncertainty in the report of $endpoint"
  }
  dict set uncertainty $clock $value
  puts "uncertainty of $clock read from $endpoint: $value"
}

# =============================================================================
# Table
# =============================================================================

set columns {endpoint kind clock start hold_buffers buffer_delay other_cells
             slack_slow slack_fast bare launch_clock clock_to_output
             capture_clock hold_time crpr uncertainty wire}
set lines [list [join $columns \t]]
foreach endpoint [lsort -dictionary [dict keys $expected]] {
  set fast [dict get $figures $endpoint fast]
  set row [list $endpoint [dict get $expected $endpoint] [dict get $fast clock] \
    [dict get $fast start] [dict get $fast buffers] [format %.3f [dict get $fast delay]] \
    [dict get $fast others] [format %.3f [dict get $figures $endpoint slow slack]] \
    [format %.3f [dict get $fast slack]] [dict get $fast bare]]
  if {[dict get $fast flop]} {
    set clock_uncertainty [dict get $uncertainty [dict get $fast clock]]
    set crpr [expr {[dict get $fast capture_clock] + $clock_uncertainty
                    + [dict get $fast hold_time] - [dict get $fast required]}]
    foreach value [list [dict get $fast launch_clock] \
                        [expr {[dict get $fast output_arrival] - [dict get $fast launch_clock]}] \
                        [dict get $fast capture_clock] [dict get $fast hold_time] \
                        $crpr $clock_uncertainty] {
      lappend row [format %.3f $value]
    }
  } else {
    lappend row {*}[lrepeat 6 -]
  }

  # The wire alone is known where no cell lies between the flops
  if {[dict get $fast bare]} {
    lappend row [format %.3f [expr {[dict get $fast input_arrival] - [dict get $fast output_arrival]}]]
  } else {
    lappend row -
  }
  lappend lines [join $row \t]
}

set handle [open $out_path.[pid] w]
puts $handle [join $lines \n]
close $handle
file rename -force $out_path.[pid] $out_path
puts "scan links: [dict size $expected] endpoints of $level ($parasitics) written to $out_path"
