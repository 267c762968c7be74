# Floorplan
source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $build_dir/sram/$sram_master.lef
read_verilog $::env(FLOW_NETLIST)
link_design toa_engine
read_sdc [stage_sdc]

# Size the die
# The first synthesis gave 1.10 mm2 of cells and 1.99 mm2 of SRAM, so a core of
# 6.75 mm2 holds them at 46% starting utilization. The 3:2 outline of 3,210 x
# 2,140 um is the plan's 2,850 x 1,900 um scaled by 1.125, and every position
# below is scaled with it.
initialize_floorplan -die_area {0 0 3210 2140} -core_area {10.12 10.88 3199.30 2127.04} -site unithd
source $platform_dir/make_tracks.tcl

# Align SRAM tops
# An SRAM whose top edge lies 0.8 um above a multiple of 6.9 um routed clean
# next to its met4 pins; 2.5 and 3.6 um above overflowed.
proc sram_bottom {target} {
    set height 416.54
    set multiple [expr {round(($target + $height - 0.8) / 6.9)}]
    return [format %.2f [expr {6.9 * $multiple + 0.8 - $height}]]
}

# Place the SRAMs
# Columns A and B stack window, template and window SRAMs from south to north,
# so each lane band lies between its window SRAM and its template SRAM. Port 1
# of a window SRAM faces its lane, port 0 the interpolator's channel. The raw
# SRAM sits in the west third with port 0 toward capture at the link pins and
# port 1 toward the interpolator above it.
set column_a 1237.72
set column_b 2227.70
set sram_places [dict create \
    u_raw_mem    [list 281.38    [sram_bottom 472]  R0] \
    u_win_mem_0  [list $column_a [sram_bottom 67]   R0] \
    u_tmpl_mem_0 [list $column_a [sram_bottom 832]  R0] \
    u_win_mem_1  [list $column_a [sram_bottom 1620] MX] \
    u_win_mem_2  [list $column_b [sram_bottom 67]   R0] \
    u_tmpl_mem_1 [list $column_b [sram_bottom 832]  R0] \
    u_win_mem_3  [list $column_b [sram_bottom 1620] MX]]
foreach inst [sram_instances] {
    set name [$inst getName]
    if {![regexp {^(u_[a-z]+_mem(_[0-9])?)\W} $name -> wrapper]} {
        error "floorplan: SRAM $name is not inside a known wrapper instance"
    }
    if {![dict exists $sram_places $wrapper]} {
        error "floorplan: no place for SRAM $name"
    }
    lassign [dict get $sram_places $wrapper] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "floorplan: $name at ($x, $y) $orientation"
}

# Block the channels
# Soft blockages keep the placer from filling the north and south channels,
# whose mouths overflowed in global routing when logic packed them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set sram_width 683.10
set south_top [expr {[sram_bottom 67] - 5.44}]
set north_bottom [expr {[sram_bottom 1620] + 416.54 + 5.44}]
foreach column [list $column_a $column_b] {
    foreach {y0 y1} [list $core_bottom $south_top $north_bottom $core_top] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($column * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($column + $sram_width) * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# Keep rows clear of the SRAMs
# Row pieces shorter than 14 um would get no tap, so they are removed.
cut_rows -halo_width_x 10 -halo_width_y 5.44 -row_min_width 14

# Keep registers out of the northeast corner
# It is the farthest point from the clock entry at the southwest corner, so the
# rows east of column B and level with its north window SRAM are cut back to
# the column's edge plus its halo. A placement blockage would not do, because the
# taps in its rows fail the legality check.
foreach inst [sram_instances] {
    if {[string match u_win_mem_3* [$inst getName]]} {
        set corner_box [$inst getBBox]
    }
}
set corner_x [expr {[$corner_box xMax] + round(10 * $dbu)}]
set corner_y [$corner_box yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $corner_y || [$box xMax] <= $corner_x} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set spacing [$row getSpacing]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x y
    set sites [expr {($corner_x - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites * $spacing >= 14 * $dbu} {
        odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
    }
}

# Report utilization
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "floorplan: core %.0f um2, cells and SRAMs %.0f um2, utilization %.1f%%" \
    $core_area $cell_area [expr {100.0 * $cell_area / $core_area}]]

save_stage floorplan
