# Global placement hook

source $::env(PBW_SCRIPTS)/scan_stitch.tcl

# Put the clamps beside their slice's port edge
# Each clamp goes over the slice pin that feeds it, in the spine rows next to the
# slice, so that the isolated net inside the spine is a few microns long. Detailed
# placement then legalizes them with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round(2.0 * $dbu)}]
set moved 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "pbw_slice"} continue
    set outline [$slice getBBox]
    set faces_up [expr {[$slice getOrient] eq "R0"}]
    foreach iterm [$slice getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set clamp [$load getInst]
            if {![string match AND2x*_ASAP7_* [[$clamp getMaster] getName]]} continue
            set y [expr {$faces_up ? [$outline yMax] + $depth : [$outline yMin] - $depth}]
            $clamp setLocation [expr {$pin_x - [[$clamp getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "Placed $moved clamps beside the slices"

source $::env(PBW_SCRIPTS)/check_constrained.tcl
