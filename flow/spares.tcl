# Spare cells
# Clusters of unused cells stand on a regular grid over each level, so that a later fix can be made in metal
# alone. They are added after global placement and the scan stitch: each cluster goes to the free row nearest its
# point, found by querying the rows and the macros of the database, and detailed placement then legalizes it with
# the rest. A cluster holds one cell of each kind below, all RVT, side by side in one row. Every input is on the
# net of the cluster's own tie cell and every output is open.
# The logic cells and the tie net are dont_touch, so that repair neither sizes, buffers nor removes them. The scan
# flop is not, since the clock tree builder stops on a dont_touch flop (design review Z3). It is kept by its name,
# which no stage removes, and with its clock, data, scan input and scan enable on the tie net it is on no chain and
# in no clock tree. Every name starts with spare_, which the project's scan checks leave out for that reason.

set spare_kinds {
    tie   TIELOx1_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    inv2  INVx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    dff   SDFHx1_ASAP7_75t_R
}

# macro boxes grown by a halo, in database units
proc spare_keepouts {halo} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

# The spot in a row nearest a point (database units) that holds a cluster of the given width clear of every
# keep-out: {distance left bottom orientation}, or nothing.
proc spare_row_spot {x y width keepouts} {
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set site [[$row getSite] getWidth]
        set left [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
        set right [expr {$left + $width}]
        if {$right > [$box xMax]} continue
        set clear 1
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$left < $x1 && $x0 < $right && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set distance [expr {hypot($left + $width / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin] [$row getOrient]]
        }
    }
    return $best
}

# points: {label x y} in microns, one cluster each; writes the list of clusters to listing_file
proc place_spare_clusters {points halo listing_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width 0
    set masters {}
    foreach {kind name} $::spare_kinds {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            fail "spares: no cell $name"
        }
        dict set masters $kind $master
        incr width [$master getWidth]
    }
    set keepouts [spare_keepouts $halo]
    set file [open $listing_file w]
    puts $file "# cluster point_um spot_um label"
    set index 0
    foreach point $points {
        lassign $point label x y
        set spot [spare_row_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width $keepouts]
        if {$spot eq {}} {
            fail "spares: no free row for the cluster at $label ($x, $y um)"
        }
        lassign $spot distance left bottom orient
        set prefix [format spare_c%02d $index]
        if {[$block findInst ${prefix}_tie] ne "NULL"} {
            fail "spares: $prefix is already in the design"
        }
        set tie_net [odb::dbNet_create $block ${prefix}_lo]
        set cursor $left
        foreach {kind name} $::spare_kinds {
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        puts $file [format "%s %.2f %.2f %.2f %.2f %s" $prefix $x $y [expr {double($left) / $dbu}] \
            [expr {double($bottom) / $dbu}] $label]
        incr index
    }
    close $file
    set kinds [expr {[llength $::spare_kinds] / 2}]
    puts [format "spares: %d clusters of %d cells, %d cells against %d before them (%.2f%%)" $index $kinds \
        [expr {$index * $kinds}] [expr {[llength [$block getInsts]] - $index * $kinds}] \
        [expr {100.0 * $index * $kinds / ([llength [$block getInsts]] - $index * $kinds)}]]
}

# a regular grid over a box (microns): the centres of columns x rows equal cells
proc spare_grid {box columns rows} {
    lassign $box x0 y0 x1 y1
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list "grid $row,$column" [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}

# the core's box in microns
proc core_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getCoreArea]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

# the mean place of the cells whose plain names match a pattern, in microns, or nothing
proc cells_centre {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs 0.0
    set ys 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]]
}

# dont_touch again on the spare logic cells and tie nets, after a step that clears it on every net
proc hold_spares {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
        incr held
    }
    return $held
}
