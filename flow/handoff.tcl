# =============================================================================
# handoff.tcl    abstract, timing, parasitic and constraint views
# =============================================================================

set view   $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUTPUT)

foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(HANDOFF_DEF)

# =============================================================================
# Abstract
# =============================================================================

# The M7 bands are routing blockages for the block's own router, and the
# abstract would carry them as obstructions. They are taken out, and every
# other place on the band layer and the layers below it is closed, so the top
# level can cross the block only inside the bands and above them.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set band_layer [$box getTechLayer]
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
  if {[llength $bands] == 0} {
    error "handoff.tcl: the layout has no reserved bands"
  }

  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$band_layer getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  set left [$die xMin]
  foreach band [lsort -integer -index 0 $bands] {
    odb::dbObstruction_create $block $band_layer $left [$die yMin] [lindex $band 0] [$die yMax]
    set left [lindex $band 1]
  }
  odb::dbObstruction_create $block $band_layer $left [$die yMin] [$die xMax] [$die yMax]

  write_abstract_lef $output
}

# =============================================================================
# Parasitics and timing model
# =============================================================================

# One corner a session, because with several corners loaded every model gets
# the slow corner's clock-to-output. The constraints set the port loads, which
# are timed right only when the parasitics are read after them.
if {$view eq "timing"} {
  set spef $::env(HANDOFF_SPEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
  write_spef $spef

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_spef $spef
  report_checks -path_delay min_max -digits 1
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $::env(FLOW_TOP) $output

  # The kit has a typical view only for the SRAMs, which every corner takes.
  # The model states it in its header and in the library's comment.
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && [lsearch -exact $macros $master] < 0} {
      lappend macros $master
    }
  }
  set note "arcs through [join [lsort $macros] {, }] rest on their typical-only views, derated by 10%"
  set channel [open $output]
  set model [read $channel]
  close $channel
  if {![regsub {comment : "";} $model "comment : \"[string totitle $note 0 0]\";" model]} {
    error "handoff.tcl: no library comment in $output"
  }
  set channel [open $output w]
  puts $channel "/* [string totitle $note 0 0] at this corner. */"
  puts -nonewline $channel $model
  close $channel
}

# =============================================================================
# Constraints
# =============================================================================

# Read on the extracted layout at the slow corner, so that the reference pin
# of each port delay is chosen from routed clock arrivals.
if {$view eq "constraints"} {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $output
}
