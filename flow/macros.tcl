# =============================================================================
# macros.tcl    placement of the 24 SRAMs by role and index
# =============================================================================

# Each SRAM is found by its master and by its instance path. A descriptor
# SRAM's role is the word trigger or put in its path, and its index is the
# last number there, so the RTL's instance names set the slot.
set block [ord::get_db_block]
set found [dict create trigger {} put {} counter {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    set role counter
  } elseif {$master eq "fakeram_256x128" && [regexp {trigger} $name]} {
    set role trigger
  } elseif {$master eq "fakeram_256x128" && [regexp {put} $name]} {
    set role put
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros.tcl: $name ($master) has no role"
  } else {
    continue
  }
  if {![regexp {(\d+)\D*$} $name -> index]} {
    error "macros.tcl: no index in $name"
  }
  dict lappend found $role [list $index $name]
}

dict for {role members} $found {
  set slots [dict get $fp_slots $role]
  if {[llength $members] != [llength $slots]} {
    error "macros.tcl: [llength $members] $role SRAMs for [llength $slots] slots"
  }
  foreach member [lsort -integer -index 0 $members] slot $slots {
    lassign $member index name
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "macro $role $index $name at $x $y $orientation"
  }
}

# Rows are cut back from every macro by the halo, so no cell stands in it.
cut_rows -endcap_master $::env(TAP_CELL) -halo_width_x $fp_halo -halo_width_y $fp_halo
