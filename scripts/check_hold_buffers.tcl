# Hold buffer share of cell area

set limit_pct 10.0
set misses 0

# Count every cell that a hold insertion step of the flow adds, by the step's name pattern
source flow/scripts/hold_cells.tcl

# Read each level's database and judge it
if {![info exists ::env(CHECK_DBS)] || [llength $::env(CHECK_DBS)] == 0} {
  puts "check_hold_buffers: no databases given in CHECK_DBS"
  exit 1
}
foreach file $::env(CHECK_DBS) {
  if {![file readable $file]} {
    puts "check_hold_buffers: cannot read $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  if {[$db getChip] eq "NULL"} {
    puts "check_hold_buffers: $file holds no design"
    exit 1
  }
  set block [[$db getChip] getBlock]
  if {[catch {hold_cell_share $block} share]} {
    puts "check_hold_buffers: $share"
    exit 1
  }
  set cell_area [dict get $share cells]
  lassign [dict get $share all] count hold_area
  if {$cell_area <= 0} {
    puts "check_hold_buffers: $file holds no standard cells"
    exit 1
  }

  # A design with SRAM inputs always needs hold buffers, so none means hold repair has not run.
  set kinds {}
  foreach {kind pattern} $hold_cell_kinds {
    lassign [dict get $share $kind] kind_count kind_area
    lappend kinds [format "%s %d (%.1f um2)" $kind $kind_count $kind_area]
  }
  set share_pct [expr {100.0 * $hold_area / $cell_area}]
  set detail [format "%s: %d hold cells (%s), %.1f of %.1f um2, %.2f%%, limit %.1f%%" \
    [$block getName] $count [join $kinds ", "] $hold_area $cell_area $share_pct $limit_pct]
  if {$count == 0} {
    puts "check_hold_buffers: MISS, $detail, so hold repair has not run"
    incr misses
  } elseif {$share_pct < $limit_pct} {
    puts "check_hold_buffers: ok, $detail"
  } else {
    puts "check_hold_buffers: MISS, $detail"
    incr misses
  }
}

if {$misses > 0} {
  puts "check_hold_buffers: $misses of [llength $::env(CHECK_DBS)] levels missed"
  exit 1
}
puts "check_hold_buffers: every level within the limit"
