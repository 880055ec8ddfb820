# -----------------------------------------------------------------------------
# flat_load.tcl  Routed top and partitions as one flat timing session
# -----------------------------------------------------------------------------

proc flat_fail {message} {
  puts stderr "flat session: $message"
  exit 2
}

proc flat_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

proc flat_file {path} {
  if {![file isfile $path]} {
    flat_fail "missing input $path"
  }
  return $path
}

set flat_root    [file dirname [file dirname [file normalize [info script]]]]
set flat_top     [file normalize [flat_setting FLAT_TOP_OUT]]
set flat_member  [file normalize [flat_setting FLAT_MEMBER_OUT]]
set flat_corner  [flat_setting FLAT_CORNER]
set flat_mode    [flat_setting FLAT_MODE]
set flat_members {u_member0 u_member1 u_member2 u_member3}

if {$flat_corner ni {SS FF}} {
  flat_fail "corner $flat_corner is neither SS nor FF"
}
if {$flat_mode ni {func shift}} {
  flat_fail "mode $flat_mode is neither func nor shift"
}

# =============================================================================
# Inputs
# =============================================================================

set top_netlist    [flat_file $flat_top/layout/final.v]
set member_netlist [flat_file $flat_member/layout/final.v]
set top_spef       [flat_file $flat_top/parasitics/$flat_corner.spef]
set member_spef    [flat_file $flat_member/parasitics/$flat_corner.spef]
set mode_sdc       [flat_file $flat_root/constraints/gimli_fxt/$flat_mode.sdc]

# =============================================================================
# Libraries
# =============================================================================

# SS is the kit's WC set and FF its BC set, in the three thresholds the flow
# maps to. The macros ship one typical view, which serves both corners.
set nldm [file join [flat_setting FLOW_HOME] platforms asap7 lib NLDM]

# The kit's Liberty puts timing groups on some output pins
suppress_msg 1212

set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend cell_libs [flat_file $nldm/asap7sc7p5t_[format $group $vt $flat_corner]]
  }
}
set macro_libs [list [flat_file $nldm/fakeregfile_64x64.lib] [flat_file $nldm/fakeram7_256x32.lib]]

# An ICG whose SE is held high (scan_en in shift) passes no rising edge in
# OpenSTA, because the falling arc's condition disables the default arc. Read
# a copy of the sequential views with that condition dropped, so that gated
# registers stay timed in shift.
set view_dir [file join [flat_setting FLAT_WORK] liberty_$flat_corner]
file mkdir $view_dir
set icg_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib $cell_libs {
  if {![string match *_SEQ_* $lib]} {
    read_liberty $lib
    continue
  }
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regsub -all $icg_condition $text {\1} text]} {
    flat_fail "no ICG enable condition found in $lib"
  }
  # Sessions run side by side, so each copy is written aside and renamed
  set copy [file join $view_dir [file tail $lib]]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}
foreach lib $macro_libs {
  read_liberty $lib
}

# =============================================================================
# Netlists
# =============================================================================

read_verilog $top_netlist
read_verilog $member_netlist
# A module or cell that no file defines fails the link instead of becoming a
# black box, whose paths would silently go missing.
if {[catch {link_design -no_black_boxes gimli_fxt} message] || ![sta::network_is_linked]} {
  flat_fail "gimli_fxt does not link, see the warnings above"
}

foreach member $flat_members {
  set instance [get_cells -quiet $member]
  if {[llength $instance] != 1 || ![get_property $instance is_hierarchical]} {
    flat_fail "$member is not linked to the partition netlist"
  }
  if {[get_property $instance ref_name] ne "fxt_member"} {
    flat_fail "$member is a [get_property $instance ref_name], not an fxt_member"
  }
}

# =============================================================================
# Parasitics
# =============================================================================

# A flat layout may name its SPEF divider '|' because its names hold slashes,
# so each file is read with its own divider and the session's is restored.
proc flat_read_spef {path args} {
  set handle [open $path]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$failed} {
    flat_fail "cannot read $path: $message"
  }
}

proc flat_read_parasitics {} {
  flat_read_spef $::top_spef
  foreach member $::flat_members {
    flat_read_spef $::member_spef -path $member
  }
}

flat_read_parasitics

# =============================================================================
# Constraints
# =============================================================================

# The SDC places its port budgets on the routed tree only when told so
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $mode_sdc]} message]} {
  flat_fail "$mode_sdc: $message"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# core_clk and the recovered clocks share no period in func. Their crossings
# are bounded by set_max_delay, so the timer's warning about it is dropped.
suppress_msg 1010

# Loads that the SDC set after its first arrival query reach the timer only
# once the parasitics are read again.
flat_read_parasitics

# =============================================================================
# Annotation
# =============================================================================

# Unconnected outputs and unread inputs carry no parasitics, so only drivers
# with at least one load count as missing.
proc flat_loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq "" || $pin eq "NULL" || [$pin net] eq "NULL"} {
    return 0
  }
  set pins [[$pin net] connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set missing {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[flat_loaded $name]} {
      lappend missing $name
    }
  } elseif {$section eq "partial" && [regexp {^ {1,2}\S+$} $line]} {
    lappend partial [string trim $line]
  } elseif {[string trim $line] ne ""} {
    flat_fail "unparsed parasitic annotation line: $line"
  }
}
if {![info exists partial_count]} {
  flat_fail "the parasitic annotation report is incomplete"
}
if {[llength $missing]} {
  flat_fail "[llength $missing] loaded drivers have no parasitics, e.g. [lrange $missing 0 4]"
}
if {$partial_count} {
  flat_fail "$partial_count drivers are partly annotated:\n[join [lrange $partial 0 20] \n]"
}
set flat_annotation "every loaded driver annotated"
