# ============================================================================
# pads.tcl : pad ring in the pinout's order, with ports on Metal5
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ---------------------------------------------------------------- rows
# The platform's pad LEF has no corner site, so the corners get one of
# their own size.
set ring_offset [expr {$seal_room + $bond_size}]
make_fake_io_site -name flcs_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site flcs_corner_site -offset $ring_offset

# ---------------------------------------------------------------- pad lookup
# A signal pad is the pad cell on the port's net.
proc signal_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pads: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "pads: no pad cell on port $port"
}

# Supply pads are named u_pad_<net>_<side letter>, with a count where a
# side holds more than one of a net (u_pad_vdd_n0, u_pad_vdd_n1).
proc supply_pad {net side index} {
    global pad_order
    set name u_pad_[string tolower $net]_[string index $side 0]
    if {[llength [lsearch -all -exact $pad_order($side) $net]] > 1} {
        append name $index
    }
    return $name
}

# ---------------------------------------------------------------- placement
# Pads spread evenly over their share of the side, on the 1 um site
# grid. Rows run west to east and south to north.
set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set ring_start [expr {$ring_offset + $pad_depth}]

foreach side {west south east north} {
    set names $pad_order($side)
    set count [llength $names]
    if {$side in {west east}} {
        set ring_end [expr {$die_height - $ring_start}]
    } else {
        set ring_end [expr {$die_width - $ring_start}]
    }

    # groups of {first last start end} along the ring order
    if {[info exists pad_split($side)]} {
        set middle [expr {($ring_start + $ring_end) / 2.0}]
        set split $pad_split($side)
        set groups [list [list 0 [expr {$split - 1}] $ring_start $middle] \
                         [list $split [expr {$count - 1}] $middle $ring_end]]
    } else {
        set groups [list [list 0 [expr {$count - 1}] $ring_start $ring_end]]
    }

    set row IO_[string toupper $side]
    array unset supply_index
    foreach group $groups {
        lassign $group first last start end
        set pitch [expr {($end - $start) / ($last - $first + 1)}]
        for {set i $first} {$i <= $last} {incr i} {
            set name [lindex $names $i]
            set centre [expr {$start + ($i - $first + 0.5) * $pitch}]
            # west runs north to south and north east to west in ring order
            if {$side in {west north}} {
                set centre [expr {$ring_start + $ring_end - $centre}]
            }
            set along [expr {round($centre - $pad_width / 2.0)}]
            if {[info exists supply_pad_master($name)]} {
                set index [incr supply_index($name)]
                set inst [supply_pad $name $side [expr {$index - 1}]]
                if {[$block findInst $inst] eq "NULL"} {
                    place_pad -master $supply_pad_master($name) -row $row -location $along $inst
                } else {
                    place_pad -row $row -location $along $inst
                }
            } else {
                place_pad -row $row -location $along [signal_pad $name]
            }
        }
    }
}

place_corners sg13g2_Corner
foreach side {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $side {*}$io_fillers
}
connect_by_abutment

# ---------------------------------------------------------------- bond pads
set ring_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend ring_pads [$inst getName]
    }
}
place_bondpad -bond $bond_master -offset [list 5.0 [expr {-$bond_size}]] $ring_pads

remove_io_rows

# ---------------------------------------------------------------- ports
# The bond pads give every port a pin on TopMetal2. Supply ports keep it,
# signal ports are drawn over their pad's pad pin on Metal5 instead,
# since signals may use nothing above it.
set layer [$tech findLayer $port_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} {
        error "pads: port [$bterm getName] reaches no pad pin"
    }
    set box [$pad_pin getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
}
