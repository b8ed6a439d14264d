# ============================================================================
# macros.tcl : SRAM placement from the data flow, with halos
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]
set keepout_side [expr {$keepout_fraction * $core_w}]

# ---------------------------------------------------------------- lookup
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set acc0  [find_macro *u_corr*u_acc0*u_macro]
set acc1  [find_macro *u_corr*u_acc1*u_macro]
set acc2  [find_macro *u_corr*u_acc2*u_macro]
set hst   [find_macro *u_corr*u_hst*u_macro]
set hist0 [find_macro *u_photon0*u_hist*u_macro]
set wgt0  [find_macro *u_photon0*u_wgt*u_macro]
set hist1 [find_macro *u_photon1*u_hist*u_macro]
set wgt1  [find_macro *u_photon1*u_wgt*u_macro]
set pat   [find_macro *u_update*u_pat*u_macro]

lassign [macro_size $acc0]  acc_w  acc_h
lassign [macro_size $hist0] hist_w hist_h
lassign [macro_size $wgt0]  wgt_w  wgt_h
lassign [macro_size $pat]   pat_w  pat_h

# Pins lie on the lower long edge at R0. MX turns them up; nothing is
# turned by 90 degrees. Corners snap up to the site and row grid, which
# keeps the supply pins on the manufacturing grid and the halos whole.
set site_w [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_h  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc put_macro {inst x y orient} {
    global core_x0 core_y0 site_w row_h
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$site_w * ceil($x / $site_w - 1e-6)}]
    set y [expr {$row_h * ceil($y / $row_h - 1e-6)}]
    $inst setOrient $orient
    $inst setLocation [expr {round(($core_x0 + $x) * $dbu)}] [expr {round(($core_y0 + $y) * $dbu)}]
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

# ---------------------------------------------------------------- correlator
# acc0 and acc1 with pins down over acc2 and hst with pins up, the MAC
# lanes in the channel between. The pairs stand a corridor apart, because
# the macros block every vertical layer and the channel's nets must reach
# the logic below. The rows sit just south of the keep-out, flush with the
# east halo. West of it, the keep-out and the rows left only the corridor
# and a strip beside the keep-out for every vertical route past the rows,
# which global routing could not fit.
set pair_gap $corr_gap
set corr_x   [expr {$core_w - $macro_halo - 2 * $acc_w - $pair_gap - $site_w}]
set corr_top [expr {$core_h - $keepout_side - $macro_channel}]
set upper_y [expr {$corr_top - $acc_h}]
set lower_y [expr {$upper_y - $mac_channel - $acc_h}]

lassign [put_macro $acc0 $corr_x $upper_y R0] corr_x upper_y
put_macro $acc1 [expr {$corr_x + $acc_w + $pair_gap}] $upper_y R0
lassign [put_macro $acc2 $corr_x $lower_y MX] corr_x lower_y
put_macro $hst  [expr {$corr_x + $acc_w + $pair_gap}] $lower_y MX

# ---------------------------------------------------------------- detector 1
# South edge, west half, pins up to the photon path above.
lassign [put_macro $hist1 $macro_halo $macro_halo MX] hist1_x hist1_y
put_macro $wgt1 [expr {$hist1_x + $hist_w + $macro_channel}] $hist1_y MX
set south_top [expr {$macro_halo + max($hist_h, $wgt_h) + $photon_channel}]

# ---------------------------------------------------------------- detector 0
# West edge, the histogram with pins down over the weights with pins up.
set free_bottom $south_top
set free_top    [expr {$lower_y - $macro_channel}]
set west_height [expr {$wgt_h + $photon_channel + $hist_h}]
set wgt0_y [expr {($free_bottom + $free_top - $west_height) / 2.0}]
lassign [put_macro $wgt0 $macro_halo $wgt0_y MX] wgt0_x wgt0_y
put_macro $hist0 $wgt0_x [expr {$wgt0_y + $wgt_h + $photon_channel}] R0

# ---------------------------------------------------------------- patterns
# Centre of the area east of detector 0, pins down to the update engine.
set east_x0 [expr {$wgt0_x + $hist_w + $macro_channel}]
set pat_x [expr {($east_x0 + $core_w - $macro_halo - $pat_w) / 2.0}]
set pat_y [expr {($free_bottom + $free_top - $pat_h) / 2.0}]
put_macro $pat $pat_x $pat_y R0

# ---------------------------------------------------------------- halos
# A hard blockage over each macro and its halo keeps cells out of the
# halo. Overlaps and macros outside the core are errors here rather than
# at legalization.
set macros [list $acc0 $acc1 $acc2 $hst $hist0 $wgt0 $hist1 $wgt1 $pat]
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    puts [format "MACRO %-40s %s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ---------------------------------------------------------------- corridor
# Every vertical route between the MAC channel and the south half passes
# the corridor between the pairs on Metal2 and Metal4. A soft blockage
# beside the lower row keeps the placer's cells out, so its tracks stay
# free for those routes.
set halo_dbu    [expr {round($macro_halo * $dbu)}]
set corridor_y0 [expr {[[$acc2 getBBox] yMin] - $halo_dbu}]
set corridor_y1 [expr {[[$acc2 getBBox] yMax] + $halo_dbu}]
set corridor [odb::dbBlockage_create $block [expr {[[$acc2 getBBox] xMax] + $halo_dbu}] $corridor_y0 \
    [expr {[[$hst getBBox] xMin] - $halo_dbu}] $corridor_y1]
$corridor setSoft

# Rows under the macros and their halos are cut, so no rail runs below
# a macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
