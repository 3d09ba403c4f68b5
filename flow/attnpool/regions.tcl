# The history loader stands in the strip west of the memory row, beside the history pins, so that the
# stream's handshake stays short; the memories' data goes east from there over the memory row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set west_memory [[$block findInst {u_history_buffer.g_memory\[0\].u_sram.u_macro}] getBBox]
set slice [[$block findInst u_slice0] getBBox]
set halo [expr {2 * $dbu}]

set region [odb::dbRegion_create $block history_loader]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$west_memory xMin] - $halo}] [expr {[$slice yMin] - $halo}]
set group [odb::dbGroup_create $region history_loader]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_hist_loader.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "history loader region: $members cells west of the memory row"
