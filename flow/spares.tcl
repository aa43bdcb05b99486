# ======================================================================
# spares.tcl  Spare-cell clusters placed into a routed level
# ======================================================================

# Sourced at global level by a level's ECO stage on a loaded, routed
# database, with the level's spare_* settings. Spares go onto free sites
# only, so every existing cell stays in place. Leaves the new cells in
# spare_insts and the nets to route in spare_nets.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach name {spare_radius spare_margin spare_keepout spare_regions spare_cells spare_flop
              spare_flops spare_gate spare_tie spare_tie_fanout spare_clock spare_leaf_share
              spare_leaf_hold spare_report} {
    if {![info exists $name]} {
        error "spares: $name is not set"
    }
}

proc spare_um {value} {
    return [expr {double($value) / $::dbu}]
}

proc spare_nearest {x y points} {
    set best 1e30
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Row pieces open to spares
# ----------------------------------------------------------------------

# Rows minus every macro and placement blockage grown by spare_keepout,
# cut to spare_regions where the level names them. A piece is {y x0 x1},
# with y the row's centre line, in um.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

set regions $spare_regions
if {![llength $regions]} {
    set core [$block getCoreArea]
    set regions [list [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]]
}

proc spare_cut {pieces from to} {
    set kept {}
    foreach piece $pieces {
        lassign $piece x0 x1
        if {$to <= $x0 || $from >= $x1} {
            lappend kept $piece
            continue
        }
        if {$from > $x0} {
            lappend kept [list $x0 $from]
        }
        if {$to < $x1} {
            lappend kept [list $to $x1]
        }
    }
    return $kept
}

set segments {}
set sites {}
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    set y  [expr {($y0 + $y1) / 2}]
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$y < $ry0 || $y > $ry1} continue
        set pieces [list [list [expr {max([spare_um [$box xMin]], $rx0)}] [expr {min([spare_um [$box xMax]], $rx1)}]]]
        if {[lindex $pieces 0 1] <= [lindex $pieces 0 0]} continue
        lappend sites [list $y {*}[lindex $pieces 0]]
        foreach area $blocked {
            lassign $area bx0 by0 bx1 by1
            if {$y1 + $spare_keepout > $by0 && $y0 - $spare_keepout < $by1} {
                set pieces [spare_cut $pieces [expr {$bx0 - $spare_keepout}] [expr {$bx1 + $spare_keepout}]]
            }
        }
        foreach piece $pieces {
            if {[lindex $piece 1] - [lindex $piece 0] >= 2.0} {
                lappend segments [list $y {*}$piece]
            }
        }
    }
    incr row_count
}
if {![llength $segments]} {
    error "spares: no row is open to spares"
}

# Sites are sampled every micron and at both ends of each row.
set samples {}
foreach segment $sites {
    lassign $segment y x0 x1
    for {set x $x0} {$x < $x1} {set x [expr {$x + 1.0}]} {
        lappend samples [list $x $y]
    }
    lappend samples [list $x1 $y]
}

# ----------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------

# A square grid whose cells have a half diagonal of the planning radius,
# each point moved to the nearest open row. Sites that the grid misses,
# beside macros, get a cluster of their own, farthest first.
set plan_radius [expr {$spare_radius - $spare_margin}]
set pitch [expr {sqrt(2.0) * $plan_radius}]
set xs {}
set ys {}
foreach segment $segments {
    lappend ys [lindex $segment 0]
    lappend xs [lindex $segment 1] [lindex $segment 2]
}
set x_low  [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low  [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set columns [expr {max(1, int(ceil(($x_high - $x_low) / $pitch)))}]
set lines   [expr {max(1, int(ceil(($y_high - $y_low) / $pitch)))}]
set step_x  [expr {($x_high - $x_low) / $columns}]
set step_y  [expr {($y_high - $y_low) / $lines}]

proc spare_snap {x y} {
    set best 1e30
    set found {}
    foreach segment $::segments {
        lassign $segment sy sx0 sx1
        set px [expr {min(max($x, $sx0 + 1.0), $sx1 - 1.0)}]
        set distance [expr {hypot($px - $x, $sy - $y)}]
        if {$distance < $best} {
            set best $distance
            set found [list $px $sy]
        }
    }
    return $found
}

set centres {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set point [spare_snap [expr {$x_low + ($column + 0.5) * $step_x}] [expr {$y_low + ($line + 0.5) * $step_y}]]
        if {[llength $centres] && [spare_nearest {*}$point $centres] < $pitch / 3} continue
        lappend centres $point
    }
}
set nearest [lmap sample $samples {spare_nearest {*}$sample $centres}]
while {1} {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $plan_radius} break
    set point [spare_snap {*}[lindex $samples $worst_index]]
    lappend centres $point
    set nearest [lmap sample $samples distance $nearest {
        expr {min($distance, hypot([lindex $sample 0] - [lindex $point 0], [lindex $sample 1] - [lindex $point 1]))}
    }]
    if {[lindex $nearest $worst_index] > $plan_radius} {
        error "spares: no open row within $plan_radius um of ([lindex $samples $worst_index])"
    }
}
puts [format "spares: %d clusters on a %.1f um grid (%d by %d) over %d rows" \
          [llength $centres] $pitch $columns $lines $row_count]

# ----------------------------------------------------------------------
# Ungated clock leaves
# ----------------------------------------------------------------------

# Nets that reach the clock port through buffers and inverters only and
# clock a flop. A clock gate ends the search, since its registers load
# only while it is enabled.
proc spare_is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

set root [$block findBTerm $spare_clock]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    error "spares: no clock port $spare_clock"
}
set leaves [dict create]
set leaf_flops [dict create]
set frontier [list [$root getNet]]
set seen [dict create]
while {[llength $frontier]} {
    set following {}
    foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match ICG* [$master getName]]} continue
            if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend following [$out getNet]
                    }
                }
            } elseif {[spare_is_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set box [$inst getBBox]
                dict lappend leaves [$net getName] \
                    [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
                dict lappend leaf_flops [$net getName] $inst
            }
        }
    }
    set frontier $following
}
if {![dict size $leaves]} {
    error "spares: no ungated leaf of $spare_clock clocks a flop"
}

# Rerouting a leaf moves its registers' clock by a few picoseconds, so
# leaves whose registers hold by less than spare_leaf_hold are passed by.
# An empty spare_leaf_hold takes every leaf.
set held 0
dict for {name flops} [expr {$spare_leaf_hold eq "" ? {} : $leaf_flops}] {
    set worst 1e30
    foreach inst $flops {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK" || [$iterm getNet] eq "NULL"
                || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set slack [get_property [get_pins [$inst getName]/[$mterm getName]] slack_min]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst < $spare_leaf_hold} {
        puts [format "spares: leaf %s passed by, hold slack %.2f ps" $name $worst]
        dict unset leaves $name
        incr held
    }
}
puts "spares: [dict size $leaves] ungated leaves of $spare_clock, $held passed by for hold"

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc spare_inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set members {}
foreach {name count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [spare_master $name]
    }
}
lappend members [spare_master $spare_gate]
for {set index 0} {$index < $spare_flops} {incr index} {
    lappend members [spare_master $spare_flop]
}
set flop_master [spare_master $spare_flop]
set tie_master  [spare_master $spare_tie]
set tie_pin     ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}

set tied_pins 0
foreach master $members {
    set pins [spare_inputs $master]
    if {$master eq $flop_master} {
        set pins [lsearch -all -inline -not -exact $pins CLK]
    }
    incr tied_pins [llength $pins]
}
set tie_count [expr {int(ceil(double($tied_pins) / $spare_tie_fanout))}]
for {set index 0} {$index < $tie_count} {incr index} {
    lappend members $tie_master
}

# Leaves for the clusters, nearest pairs first, with at most
# spare_leaf_share clusters on a leaf
set pairs {}
set cluster 0
foreach centre $centres {
    dict for {name sinks} $leaves {
        lappend pairs [list $cluster $name [spare_nearest {*}$centre $sinks]]
    }
    incr cluster
}
set leaf_of  [dict create]
set leaf_use [dict create]
foreach pair [lsort -real -index 2 $pairs] {
    lassign $pair cluster name distance
    if {[dict exists $leaf_of $cluster]} continue
    if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $spare_leaf_share} continue
    dict set leaf_of $cluster [list $name $distance]
    dict incr leaf_use $name
}
if {[dict size $leaf_of] < [llength $centres]} {
    error "spares: [llength $centres] clusters need more than $spare_leaf_share on a leaf"
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Gaps between placed cells, by row, in database units and on the site
# grid. Macros and blockages count as grown by spare_keepout.
set row_list {}
set rows_at  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [llength $row_list]
    lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [expr {[lindex $row_list 0 3] - [lindex $row_list 0 1]}]
set row_offset [expr {[lindex $row_list 0 1] % $row_height}]
set taken [dict create]
proc spare_take {x0 y0 x1 y1} {
    set first [expr {$::row_offset + int(floor(double($y0 - $::row_offset) / $::row_height)) * $::row_height}]
    for {set y [expr {$first - $::row_height}]} {$y < $y1} {incr y $::row_height} {
        if {![dict exists $::rows_at $y]} continue
        foreach index [dict get $::rows_at $y] {
            if {$y + $::row_height > $y0} {
                dict lappend ::taken $index [list $x0 $x1]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach area $blocked {
    lassign [lmap value $area {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
    set grow [expr {int(round($spare_keepout * $dbu))}]
    spare_take [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]
}
set gaps {}
set index 0
foreach row $row_list {
    lassign $row rx0 ry0 rx1 ry1 site
    set list {}
    set from $rx0
    set used [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
    lappend used [list $rx1 $rx1]
    foreach interval $used {
        lassign $interval x0 x1
        set end [expr {$rx0 + (($x0 - $rx0) / $site) * $site}]
        if {$end > $from} {
            lappend list [list $from [expr {min($end, $rx1)}]]
        }
        set from [expr {max($from, $rx0 + (($x1 - $rx0 + $site - 1) / $site) * $site)}]
    }
    lappend gaps $list
    incr index
}
unset taken

# Nearest free place for a cell of the given width to a point in um, on
# rows ordered by their distance from it. The place is taken.
proc spare_site {width cx cy} {
    set order {}
    set index 0
    foreach row $::row_list {
        lappend order [list $index [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 / $::dbu - $cy)}]]
        incr index
    }
    set best 1e30
    set choice {}
    foreach item [lsort -real -index 1 $order] {
        lassign $item index dy
        if {$dy >= $best} break
        lassign [lindex $::row_list $index] rx0 ry0 rx1 ry1 site
        set number 0
        foreach gap [lindex $::gaps $index] {
            lassign $gap from to
            if {$to - $from >= $width} {
                set x [expr {$rx0 + int(round(($cx * $::dbu - $width / 2.0 - $rx0) / $site)) * $site}]
                set x [expr {min(max($x, $from), $to - $width)}]
                set distance [expr {hypot(($x + $width / 2.0) / $::dbu - $cx, $dy)}]
                if {$distance < $best} {
                    set best $distance
                    set choice [list $index $number $x]
                }
            }
            incr number
        }
    }
    if {![llength $choice]} {
        error "spares: no free place of [expr {$width / $::dbu}] um"
    }
    lassign $choice index number x
    lassign [lindex $::gaps $index $number] from to
    set pieces {}
    if {$x > $from} {
        lappend pieces [list $from $x]
    }
    if {$x + $width < $to} {
        lappend pieces [list [expr {$x + $width}] $to]
    }
    lset ::gaps $index [lreplace [lindex $::gaps $index] $number $number {*}$pieces]
    return [list $x [lindex $::row_list $index 1] [lindex $::row_list $index 5]]
}

set spare_insts {}
set spare_nets  [dict create]
set clusters    {}

# Nearest leaf with room, for a cluster added after the plan
proc spare_leaf {x y} {
    set best 1e30
    set choice {}
    dict for {name sinks} $::leaves {
        if {[dict exists $::leaf_use $name] && [dict get $::leaf_use $name] >= $::spare_leaf_share} continue
        set distance [spare_nearest $x $y $sinks]
        if {$distance < $best} {
            set best $distance
            set choice [list $name $distance]
        }
    }
    if {![llength $choice]} {
        error "spares: every leaf has $::spare_leaf_share clusters"
    }
    dict incr ::leaf_use [lindex $choice 0]
    return $choice
}

# Where free sites are scarce, a cluster's cells spread and its centre
# moves. Sites that are then too far get a cluster of their own, at most
# as many as the plan had.
set queue   $centres
set placed  {}
set nearest [lmap sample $samples {expr {1e30}}]
while {1} {
    foreach centre $queue {
        set cluster [llength $clusters]
        lassign $centre cx cy
        if {![dict exists $leaf_of $cluster]} {
            dict set leaf_of $cluster [spare_leaf $cx $cy]
        }

        # Each cell, widest first, on the free site nearest the centre
        set count [dict create]
        set insts {}
        foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
            set short [lindex [split [$master getName] _] 0]
            set index [expr {[dict exists $count $short] ? [dict get $count $short] : 0}]
            dict set count $short [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master [format "spare_c%02d_%s_%d" $cluster $short $index]]
            lassign [spare_site [$master getWidth] $cx $cy] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend insts $inst
        }

        # Ties, in groups of spare_tie_fanout inputs
        set ties {}
        foreach inst $insts {
            if {[$inst getMaster] eq $tie_master} {
                lappend ties $inst
            }
        }
        set tied 0
        foreach inst $insts {
            set master [$inst getMaster]
            if {$master eq $tie_master} continue
            foreach pin [spare_inputs $master] {
                if {$master eq $flop_master && $pin eq "CLK"} continue
                set group [expr {$tied / $spare_tie_fanout}]
                set net_name [format "spare_c%02d_tie%d" $cluster $group]
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                    [[lindex $ties $group] findITerm $tie_pin] connect $net
                    dict set spare_nets $net_name $net
                }
                [$inst findITerm $pin] connect $net
                incr tied
            }
        }

        # Flops on the leaf chosen for this cluster
        lassign [dict get $leaf_of $cluster] leaf best
        set leaf_net [$block findNet $leaf]
        foreach inst $insts {
            if {[$inst getMaster] eq $flop_master} {
                [$inst findITerm CLK] connect $leaf_net
            }
        }
        dict set spare_nets $leaf $leaf_net

        foreach inst $insts {
            $inst setDoNotTouch 1
            lappend spare_insts $inst
        }
        lappend clusters [list $cluster $insts $leaf $best]

        set x0 1e30; set y0 1e30; set x1 -1e30; set y1 -1e30
        foreach inst $insts {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [spare_um [$box xMin]])}]
            set y0 [expr {min($y0, [spare_um [$box yMin]])}]
            set x1 [expr {max($x1, [spare_um [$box xMax]])}]
            set y1 [expr {max($y1, [spare_um [$box yMax]])}]
        }
        set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        lappend placed $point
        set nearest [lmap sample $samples distance $nearest {
            expr {min($distance, hypot([lindex $sample 0] - [lindex $point 0], [lindex $sample 1] - [lindex $point 1]))}
        }]
    }

    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_radius} break
    if {[llength $clusters] >= 2 * [llength $centres]} {
        error "spares: a site lies $worst um from the nearest cluster"
    }
    set queue [list [spare_snap {*}[lindex $samples $worst_index]]]
    puts [format "spares: site (%.2f, %.2f) %.2f um from a cluster, one added" {*}[lindex $samples $worst_index] $worst]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $spare_report w]
puts $report [format "%-8s %9s %9s %6s %9s  %s" cluster x_um y_um cells leaf_um leaf]
set area 0.0
foreach cluster $clusters centre $placed {
    lassign $cluster index insts leaf distance
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
    puts $report [format "c%02d      %9.3f %9.3f %6d %9.2f  %s" $index {*}$centre [llength $insts] $distance $leaf]
}
set summary [format "spares: %d clusters, %d cells, %.2f um2, %d ties, farthest sampled site %.2f um of %.1f" \
                 [llength $clusters] [llength $spare_insts] $area [expr {$tie_count * [llength $clusters]}] $worst $spare_radius]
puts $report $summary
close $report
puts $summary
set spare_nets [dict values $spare_nets]
