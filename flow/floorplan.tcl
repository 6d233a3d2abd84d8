source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $db_dir/1_synth.v
link_design acq
read_sdc $func_sdc

# CORE SIZE

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
lassign $core_size core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: the core of $core_width x $core_height um is off the site grid"
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $macro_area $cell_area $core_width $core_height \
    [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# MACRO COLUMNS

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set free_height [expr {$core_height - 4 * $macro_height}]

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# The west column sits flush with the bottom and top core edges, since the
# capture macros' unused port 1 faces them. The east column also needs
# channels below SC0 and above SC3 for their write sides.
set west_x [expr {$core_x0 + ceil($column_margin / $site_width) * $site_width}]
set east_x [snap_down [expr {$core_x1 - $column_margin - $macro_width}] $core_x0 $site_width]
set west_channel [expr {$free_height / 3}]
set east_channel [expr {$free_height / 5}]
set west_y [list $core_y0 \
    [snap_down [expr {$core_y0 + $macro_height + $west_channel}] $core_y0 $row_height] \
    [snap_down [expr {$core_y0 + 2 * ($macro_height + $west_channel)}] $core_y0 $row_height] \
    [expr {$core_y1 - $macro_height}]]
set east_y {}
foreach index {0 1 2 3} {
    set y [expr {$core_y0 + $east_channel + $index * ($macro_height + $east_channel)}]
    lappend east_y [snap_down $y $core_y0 $row_height]
}

foreach column [list $west_column $east_column] x [list $west_x $east_x] ys [list $west_y $east_y] {
    foreach {store pattern orient} $column y $ys {
        set inst [find_macro $pattern]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set halo [expr {round($macro_halo * $dbu)}]
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "floorplan: %-4s %-32s %-4s at %.2f %.2f" $store [$inst getName] $orient $x $y]
    }
}

# Every channel, and the east column's outer gaps, must hold the interface
# registers and their wiring.
foreach ys [list $west_y $east_y] {
    set edges [list $core_y0]
    foreach y $ys { lappend edges $y [expr {$y + $macro_height}] }
    lappend edges $core_y1
    foreach {bottom top} $edges {
        set gap [expr {$top - $bottom}]
        if {$gap > 1e-6 && $gap < $min_channel} {
            error [format "channel of %.2f um from %.2f to %.2f is under %.0f um: the core is too small for the macro columns" $gap $bottom $top $min_channel]
        }
    }
}

# CHANNEL MOUTHS

# Left open, the placer fills the ends of each channel and global routing
# overflows there. Soft blockages cover each channel outside the span of the
# data pins on its two edges, which stays free for the interface registers.
proc edge_pin_span {inst y} {
    set low {}
    set high {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
        set box [$pin getBBox]
        if {[$box yMin] > $y || [$box yMax] < $y} continue
        if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
        if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    return [list $low $high]
}

set mouths 0
set reach [expr {round(($macro_halo + 10.0) * $dbu)}]
foreach column [list $west_column $east_column] {
    set boxes {}
    foreach {store pattern orient} $column {
        set inst [find_macro $pattern]
        lappend boxes [$inst getBBox] $inst
    }
    set core [$block getCoreArea]
    set stack [list [list [$core yMin] {}]]
    foreach {box inst} $boxes { lappend stack [list [$box yMin] $inst] [list [$box yMax] $inst] }
    lappend stack [list [$core yMax] {}]
    set left [[lindex $boxes 0] xMin]
    set right [[lindex $boxes 0] xMax]
    foreach {lower upper} $stack {
        lassign $lower bottom below
        lassign $upper top above
        if {$top - $bottom < $dbu} continue
        set spans {}
        if {$below ne ""} { lappend spans {*}[edge_pin_span $below $bottom] }
        if {$above ne ""} { lappend spans {*}[edge_pin_span $above $top] }
        set spans [lsearch -all -inline -not -exact $spans {}]
        if {$spans eq ""} {
            set open_low $right
            set open_high $right
        } else {
            set open_low [expr {max($left, [tcl::mathfunc::min {*}$spans] - $reach)}]
            set open_high [expr {min($right, [tcl::mathfunc::max {*}$spans] + $reach)}]
        }
        foreach {x0 x1} [list $left $open_low $open_high $right] {
            if {$x1 - $x0 < $dbu} continue
            set mouth [odb::dbBlockage_create $block $x0 $bottom $x1 $top]
            $mouth setSoft
            incr mouths
        }
    }
}
puts "floorplan: $mouths soft blockages over channel mouths"

# TAPS

tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS

place_port_groups

write_db $db_dir/1_floorplan.odb
