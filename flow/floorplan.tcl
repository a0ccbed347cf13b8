source flow/common.tcl
read_design $flow_dir/synth.odb
read_constraints func
set block [ord::get_db_block]

# CORE SIZE
set macro_area 0
foreach macro [find_macros] {
    set master [$macro getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_area [expr {($cell_area_um2 + $macro_area) / $core_utilization}]

# The die is 4:1, since it is the outline that chip integration places. Its height solves
# (aspect * h - 2 * margin) * (h - 2 * margin) = core area. Rows are rounded down, so the die stays
# inside its area limit and the core fills a little over the planned utilization.
set a $die_aspect
set m $core_margin
set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set rows [expr {int(($die_height - 2 * $m) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round(($a * ($core_height + 2 * $m) - 2 * $m) / $site_width) * $site_width}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
puts [format "core %.3f x %.3f um from %.0f um2 of cells and %.1f um2 of macros" \
    $core_width $core_height $cell_area_um2 $macro_area]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
proc macro_by_path {master unit index_key index} {
    foreach inst [find_macros] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        if {![string match "$unit*" $name]} continue
        if {$index_key eq "" || [regexp "$index_key\\\\?\\\[$index\\\\?\\\]" $name]} {
            return [$inst getName]
        }
    }
    error "no $master instance under $unit with index $index"
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Place a macro by its lower-left corner, on the site grid in x and the row and M4 grid in y.
proc put_macro {name x y orient} {
    global x0 y0 site_width macro_y_grid
    set x [expr {$x0 + [snap [expr {$x - $x0}] $site_width]}]
    set y [expr {$y0 + [snap [expr {$y - $y0}] $macro_y_grid]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    return [expr {$x + [[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [master_size fakeram_256x128] ram_width
lassign [master_size fakeram7_256x32] tag_width tag_height
lassign [master_size fakeregfile_128x64] bank_width bank_height

# Staging: S0 and S2 mirrored so each pair faces its own channel
set x [expr {$x0 + $west_strip}]
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set x [put_macro [macro_by_path fakeram_256x128 u_staging g_bank $west] $x $y0 MY]
    set x [put_macro [macro_by_path fakeram_256x128 u_staging g_bank $east] [expr {$x + $pair_channel}] $y0 R0]
    set x [expr {$x + $back_gap}]
}

# Microcode beside S3, pins towards the parser
put_macro [macro_by_path fakeram_256x64 u_parser "" ""] $x $y0 MY

# Descriptor cache from the east edge: D1, channel, D0 mirrored, tags T0 over T1 facing the core
set d1_x [expr {$x1 - $east_strip - $ram_width}]
put_macro [macro_by_path fakeram_256x128 u_desc g_way 1] $d1_x $y0 R0
set d0_x [expr {$d1_x - $pair_channel - $ram_width}]
put_macro [macro_by_path fakeram_256x128 u_desc g_way 0] $d0_x $y0 MY
set tag_x [expr {$d0_x - $back_gap - $tag_width}]
put_macro [macro_by_path fakeram7_256x32 u_desc g_way 1] $tag_x $y0 R0
put_macro [macro_by_path fakeram7_256x32 u_desc g_way 0] $tag_x [expr {$y0 + $tag_height + $macro_y_grid / 2}] R0

# Event banks: two facing pairs centred on the die, halfway up. Centred in the central core
# instead, they pulled the wait pool east over the descriptor cache, and global routing overflowed there.
set bank_group [expr {4 * $bank_width + 2 * $pair_channel + $back_gap}]
set x [expr {($x0 + $x1 - $bank_group) / 2}]
set bank_y [expr {($y0 + $y1 - $bank_height) / 2}]
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set x [put_macro [macro_by_path fakeregfile_128x64 u_events g_bank $west] $x $bank_y MY]
    set x [put_macro [macro_by_path fakeregfile_128x64 u_events g_bank $east] [expr {$x + $pair_channel}] $bank_y R0]
    set x [expr {$x + $back_gap}]
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# MACRO LEGALITY
set core [$block getCoreArea]
set boxes {}
foreach macro [find_macros] {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        error "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        error "$name has orientation [$macro getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# PINS
set pin_length 0.192
set north_pitch 0.288                   ;# 6 M5 tracks
set south_pitch 0.288
set side_pitch 0.576                    ;# 12 M4 tracks
set clock_pin_gap 1.44

proc place_row {pins layer side start pitch} {
    global pin_length
    set die [[ord::get_db_block] getDieArea]
    set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$side in {north south}} {
        set grid [lrange [$tracks getGridX] 0 1]
    } else {
        set grid [lrange [$tracks getGridY] 0 1]
    }
    set origin [expr {[lindex $grid 0] / 1000.0}]
    set step [expr {([lindex $grid 1] - [lindex $grid 0]) / 1000.0}]
    set position $start
    foreach pin $pins {
        set on_track [expr {$origin + round(($position - $origin) / $step) * $step}]
        switch $side {
            north { set location [list $on_track [expr {[$die yMax] / 1000.0 - $pin_length / 2}]] }
            south { set location [list $on_track [expr {$pin_length / 2}]] }
            east  { set location [list [expr {[$die xMax] / 1000.0 - $pin_length / 2}] $on_track] }
            west  { set location [list [expr {$pin_length / 2}] $on_track] }
        }
        set size [expr {$side in {north south} ? [list 0.024 $pin_length] : [list $pin_length 0.024]}]
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

proc bits {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}

# North: one bundle of 143 per engine, engine 0 at the west end
set bundle_span [expr {$core_width / 8}]
for {set engine 0} {$engine < 8} {incr engine} {
    set pins [list "disp_valid\[$engine\]"]
    lappend pins {*}[bits disp_cmd [expr {128 * $engine}] [expr {128 * $engine + 127}]]
    lappend pins "cred_return\[$engine\]" "sig_valid\[$engine\]"
    lappend pins {*}[bits sig_event [expr {11 * $engine}] [expr {11 * $engine + 10}]]
    lappend pins "sig_ready\[$engine\]"
    set centre [expr {$x0 + ($engine + 0.5) * $bundle_span}]
    place_row $pins M5 north [expr {$centre - ([llength $pins] - 1) * $north_pitch / 2}] $north_pitch
}

# South: AR channel west of the clock, R channel east, clk and rst_n at the centre
set centre [expr {($x0 + $x1) / 2}]
set read_address [list axi_arvalid axi_arready {*}[bits axi_araddr 0 39] {*}[bits axi_arid 0 4] \
    {*}[bits axi_arlen 0 7] {*}[bits axi_arsize 0 2] {*}[bits axi_arburst 0 1]]
set read_data [list axi_rvalid axi_rready {*}[bits axi_rdata 0 127] {*}[bits axi_rid 0 4] \
    {*}[bits axi_rresp 0 1] axi_rlast]
place_row {clk rst_n} M5 south [expr {$centre - $clock_pin_gap / 2}] $clock_pin_gap
place_row $read_address M5 south \
    [expr {$centre - 1.5 * $clock_pin_gap - ([llength $read_address] - 1) * $south_pitch}] $south_pitch
place_row $read_data M5 south [expr {$centre + 1.5 * $clock_pin_gap}] $south_pitch

# West: APB with pclk and presetn in the middle, interrupt at the end
set apb [list {*}[bits apb_paddr 0 11] apb_psel apb_penable apb_pwrite {*}[bits apb_pwdata 0 31] \
    pclk presetn {*}[bits apb_prdata 0 31] apb_pready apb_pslverr irq]
place_row $apb M4 west [expr {($y0 + $y1) / 2 - ([llength $apb] - 1) * $side_pitch / 2}] $side_pitch

# East: test controls and chain ends
set test [list test_mode scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $test M4 east [expr {($y0 + $y1) / 2 - ([llength $test] - 1) * $side_pitch / 2}] $side_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

# REPORT
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}] $core_width $core_height]
puts $report [format "synthesized cells %.0f um2, macros %.1f um2, utilization %.1f%% (planned %.0f%% at %.0f um2)" \
    $cells $macro_area [expr {100 * ($cells + $macro_area) / ($core_width * $core_height)}] \
    [expr {100 * $core_utilization}] $cell_area_um2]
foreach macro [find_macros] {
    set box [$macro getBBox]
    puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$macro getName] [[$macro getMaster] getName] \
        [$macro getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $report
puts [exec cat $flow_dir/reports/floorplan.txt]

write_stage floorplan
