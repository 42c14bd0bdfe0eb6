# Keep-outs around macros

# Cut the rows under every macro and its halo, and block placement there, so that no cell enters the halo
# Global placement ignores rows, so the blockage is what keeps it out of the halo before legalization.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set block [ord::get_db_block]
set halo [to_dbu $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
