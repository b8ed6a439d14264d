# ============================================================================
# spare.tcl : spare cell groups on the routed release database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $script_dir/corners.tcl

set report_dir $flow_dir/reports
file mkdir $report_dir

load_corners 7_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- start cells
# Fillers come out where the groups go and return into the gaps that are
# left. Every placed cell of the release is locked, so that only spares
# move, and goes back to PLACED at the end.
remove_fillers
set start_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed $inst
        $inst setPlacementStatus LOCKED
    }
}
puts "SPARE locked [llength $start_placed] placed cells"

global_route -start_incremental

# ---------------------------------------------------------------- clock leaves
# A spare flop joins the nearest leaf of a clock tree that has at most
# seven sinks, so that the leaf stays within the fanout limit of eight.
# East of the pattern memory every leaf carries eight sinks, so where no
# such leaf lies within reach the flop joins the nearest branch net of the
# tree with at most seven sinks, one buffer stage above the leaves.
set leaf_reach [expr {60.0 * $dbu}]

# With SPARE_CLOCK_RULE=register a flop joins only a leaf of the register
# tree, whose sinks are all flop clock pins and which has no macro gate
# above it, and never falls back to a branch. The speed grade advances the
# macros' clocks, so a net at or below a macro gate is early. The reach is
# the plan's own (SPARE_CLOCK_REACH in um, 100 unless set), which gave such
# a leaf to every group with a flop.
set clock_rule [expr {[info exists ::env(SPARE_CLOCK_RULE)] ? $::env(SPARE_CLOCK_RULE) : ""}]
if {$clock_rule ni {"" any register}} {
    error "SPARE clock rule $clock_rule not known"
}
set register_reach_um 100.0
if {[info exists ::env(SPARE_CLOCK_REACH)] && $::env(SPARE_CLOCK_REACH) ne ""} {
    set register_reach_um $::env(SPARE_CLOCK_REACH)
}
set register_reach [expr {$register_reach_um * $dbu}]

proc clock_source {net} {
    set gated 0
    set early 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated $early]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return [list {} $gated $early]
        }
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master]} {
            set gated 1
        }
        if {[string match *u_macro_gate* [$driver getName]]} {
            set early 1
        }
        set input NULL
        foreach pin {CLK A A0 pad} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list {} $gated $early]
        }
        set net [$input getNet]
    }
    return [list {} $gated $early]
}

proc register_leaf {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_s?df} $master] || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

set leaves {}
set untraced {}
set refused 0
foreach net [$block getNets] {
    set driver {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver eq {} || ![string match clkbuf_* [$driver getName]] || $sinks > 7} {
        continue
    }
    lassign [clock_source $net] root gated early
    if {$root eq {}} {
        lappend untraced [$net getName]
        continue
    }
    set kind [expr {[string match clkbuf_leaf_* [$driver getName]] ? "leaf" : "branch"}]
    if {$clock_rule eq "register"} {
        if {$early || ![register_leaf $net]} {
            incr refused
            continue
        }
        set kind leaf
    }
    lappend leaves [list $net $root $gated $kind]
}
puts "SPARE clock nets with at most seven sinks: [llength $leaves], [llength $untraced] not traced to a clock port"
if {$clock_rule eq "register"} {
    puts "SPARE clock rule register: $refused nets left out, with a sink that is no flop's clock or below a macro gate"
}

proc net_distance {net x y} {
    set best 1e30
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x)}]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    return $best
}

# ---------------------------------------------------------------- groups
# The plan gives every spare its free site, nearest to its group's point.
set tie_fanout 8

set plan [open $::env(SPARE_PLAN)]
set groups {}
foreach line [split [read $plan] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        group {
            lassign $line - group x_um y_um has_flop
            lappend groups $group
            set point($group) [list [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $has_flop]
            set members($group) {}
        }
        cell {
            lassign $line - group suffix master_name x_um y_um orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "SPARE no master $master_name"
            }
            set inst [odb::dbInst_create $block $master spare_${group}_$suffix]
            $inst setOrient [expr {$orient eq "FS" ? "MX" : "R0"}]
            $inst setLocation [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend members($group) $inst
        }
        default {
            error "SPARE plan line not understood: $line"
        }
    }
}
close $plan

set spares {}
set spare_nets {}
set flop_report {}
foreach group $groups {
    lassign $point($group) x y has_flop
    set group_members $members($group)
    set spares [concat $spares $group_members]
    set ties {}
    foreach inst $group_members {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
            lappend ties $inst
        }
    }
    set tie_count [llength $ties]

    # Tie nets, at most eight inputs each
    set inputs {}
    foreach inst $group_members {
        if {[lsearch -exact $ties $inst] >= 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
                continue
            }
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] > $tie_count * $tie_fanout} {
        error "SPARE group $group has [llength $inputs] inputs for $tie_count tie cells"
    }
    for {set k 0} {$k < $tie_count} {incr k} {
        set net [odb::dbNet_create $block spare_${group}_lo$k]
        lappend spare_nets $net
        [[lindex $ties $k] findITerm L_LO] connect $net
    }
    set index 0
    foreach iterm $inputs {
        $iterm connect [$block findNet spare_${group}_lo[expr {$index / $tie_fanout}]]
        incr index
    }

    # Flop clock from the nearest leaf, else the nearest branch
    if {$has_flop} {
        set best {}
        set best_distance 1e30
        foreach wanted [expr {$clock_rule eq "register" ? "leaf" : "leaf branch"}] {
            foreach leaf $leaves {
                lassign $leaf net root gated kind
                if {$kind ne $wanted && $wanted eq "leaf"} {
                    continue
                }
                set sinks 0
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        incr sinks
                    }
                }
                if {$sinks > 7} {
                    continue
                }
                set distance [net_distance $net $x $y]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $leaf
                }
            }
            if {$best_distance <= $leaf_reach} {
                break
            }
        }
        if {$best eq {}} {
            error "SPARE no clock net for group $group"
        }
        if {$clock_rule eq "register" && $best_distance > $register_reach} {
            error "SPARE no register-tree leaf within $register_reach_um um of group $group"
        }
        lassign $best net root gated kind
        [[$block findInst spare_${group}_flop] findITerm CLK] connect $net
        lappend spare_nets $net
        lappend flop_report [format "SPARE flop spare_%s_flop on %s %s of %s, %s, %.1f um from its nearest pin" \
            $group $kind [$net getName] $root [expr {$gated ? "gated" : "free"}] [expr {$best_distance / $dbu}]]
    }
}
global_connect
puts [join $flop_report "\n"]

# Joined flop clocks against the register rule
if {$clock_rule eq "register"} {
    foreach group $groups {
        set flop [$block findInst spare_${group}_flop]
        if {$flop eq "NULL"} {
            continue
        }
        set net [[$flop findITerm CLK] getNet]
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {[lindex [clock_source $net] 2] || ![register_leaf $net] || $sinks > 8} {
            error "SPARE spare_${group}_flop on [$net getName] breaks the register rule"
        }
        puts "SPARE register leaf [$net getName]: $sinks flop clock pins, spare_${group}_flop among them"
    }
}
puts "SPARE added [llength $spares] cells and [llength $spare_nets] nets to join"

# ---------------------------------------------------------------- placement
# The spares stand on the free sites that the plan gave them. The legaliser
# is not run: on this routed layout it moves cells off filler sites that
# it does not count as free, and scattered the group in the densest control
# logic by up to 104 um, while the router took these sites with as many
# neighbouring nets rerouted.
check_placement -verbose

foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# ---------------------------------------------------------------- routing
# The leaves that gained a flop lose their wires, so that the router
# reaches the new sink from fresh guides.
set rerouted 0
foreach net $spare_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "SPARE wires destroyed on $rerouted nets"
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin 10
source $script_dir/fill.tcl

detailed_route {*}$detail_route_limits -output_drc $report_dir/spare_drc.rpt -verbose 1
check_antennas -report_file $report_dir/spare_antenna.rpt

# ---------------------------------------------------------------- start cells
foreach inst $start_placed {
    $inst setPlacementStatus PLACED
}
save_stage spare_route
