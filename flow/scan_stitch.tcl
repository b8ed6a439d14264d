# ============================================================================
# scan_stitch.tcl : four scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock domains
# A flop's domain is the clock mux or pad that its clock traces back to
# through buffers, inverters and clock gates.
proc clock_root {net} {
    global clock_root_of
    if {[info exists clock_root_of($net)]} {
        return $clock_root_of($net)
    }
    set root [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input  ""
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input A
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set input CLK
        }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            set root [clock_root [[$inst findITerm $input] getNet]]
        } else {
            set root [$inst getName]
        }
    }
    set clock_root_of($net) $root
    return $root
}

# The edge: an odd number of inverters between the root and the flop.
proc clock_inverted {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            return [expr {1 - [clock_inverted [[$inst findITerm A] getNet]]}]
        }
        if {[string match sg13g2_buf_* $master]} {
            return [clock_inverted [[$inst findITerm A] getNet]]
        }
        if {[string match sg13g2_*gcp_* $master]} {
            return [clock_inverted [[$inst findITerm CLK] getNet]]
        }
    }
    return 0
}

proc port_core_net {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [[$inst findITerm $pin] getNet]
        }
    }
    error "scan_stitch: no pad on $port"
}

# ---------------------------------------------------------------- ordering
# Flops are grouped by domain, largest first, and snake through bands of
# rows inside each domain, so neighbours in a chain are neighbours on the
# die. Synchronizer first stages never end a group.
set band [expr {round(60.0 * $dbu)}]
array set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {[clock_inverted [[$inst findITerm CLK] getNet]]} {
        append domain /falling
    }
    lappend domain_flops($domain) [list $row_band $key $inst]
}

set domains [lsort -command {apply {{a b} {
    global domain_flops
    expr {[llength $domain_flops($b)] - [llength $domain_flops($a)]}
}}} [array names domain_flops]]

# Falling-edge flops sit inside the last chain, with rising-edge flops on
# both sides, so no chain starts or ends on one: a falling-edge flop next to
# a scan port would make a half-period path to or from the tester. The
# falling-edge flop behind a rising-edge one takes its bit half a shift cycle
# later, so that chain shifts one cycle short, which the chain record notes.
set falling [lsearch -all -inline -glob $domains */falling]
set domains [lsearch -all -inline -not -glob $domains */falling]

# Both sorts are stable: the one by position along the band comes first,
# so that the band is the primary key and each chain runs row by row.
proc band_order {items} {
    set group {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] {
        lappend group [lindex $item 2]
    }
    # a synchronizer's first stage must not hand on to another domain
    set last [expr {[llength $group] - 1}]
    if {$last > 0 && [string match *sync_meta_reg* [[lindex $group $last] getName]]} {
        set group [lreplace $group [expr {$last - 1}] $last [lindex $group $last] [lindex $group [expr {$last - 1}]]]
    }
    return $group
}

set order {}
foreach domain $domains {
    lappend order {*}[band_order $domain_flops($domain)]
}
set inside [expr {[llength $order] - 64}]
foreach domain $falling {
    set order [linsert $order $inside {*}[band_order $domain_flops($domain)]]
}

# ---------------------------------------------------------------- chains
set count [llength $order]
set chains {}
set first 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set size [expr {$count / $scan_chains + ($k < $count % $scan_chains ? 1 : 0)}]
    set chain [lrange $order $first [expr {$first + $size - 1}]]
    # a synchronizer's first stage trades places with the flop before it
    set last [expr {[llength $chain] - 1}]
    if {[string match *sync_meta_reg* [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
    }
    lappend chains $chain
    incr first $size
}

# ---------------------------------------------------------------- stitching
# A lockup latch, open while the launching clock is low, joins flops of
# different domains. Its reset is tied off.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set tie_inst     [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net      [odb::dbNet_create $block scan_lockup_tie_net]
[$tie_inst findITerm L_HI] connect $tie_net
lassign [[lindex $order 0] getLocation] tie_x tie_y
$tie_inst setLocation $tie_x $tie_y
$tie_inst setPlacementStatus PLACED

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return [$iterm getNet]
}

set latches 0
set chain_file [open $flow_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
    set chain [lindex $chains $k]
    set previous_net [port_core_net scan_in\[$k\] p2c]
    set previous ""
    puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] [llength $chain]"
    foreach inst $chain {
        set previous_clock ""
        set this_clock "[clock_root [[$inst findITerm CLK] getNet]] [clock_inverted [[$inst findITerm CLK] getNet]]"
        if {$previous ne ""} {
            set previous_clock "[clock_root [[$previous findITerm CLK] getNet]] [clock_inverted [[$previous findITerm CLK] getNet]]"
        }
        # A change of edge is a half-period link with no need of a latch.
        if {$previous ne "" && [lindex $previous_clock 1] == 0 && [lindex $this_clock 1] == 1} {
            puts $chain_file "  half_cycle [$inst getName]"
        }
        if {$previous ne "" && $previous_clock ne $this_clock
            && [lindex $previous_clock 1] == [lindex $this_clock 1]} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [odb::dbNet_create $block scan_lockup_${latches}_q]
            [$latch findITerm Q] connect $previous_net
            lassign [$previous getLocation] latch_x latch_y
            $latch setLocation $latch_x $latch_y
            $latch setPlacementStatus PLACED
            puts $chain_file "  latch [$latch getName]"
            incr latches
        }
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst]
        set previous $inst
        puts $chain_file "  flop [$inst getName]"
    }

    # The RTL passes scan_in to scan_out through the test-mode gate until
    # the chain takes its place.
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match *u_scan_gate_$k [$inst getName]]} {
            set gate $inst
        }
    }
    if {$gate eq ""} {
        error "scan_stitch: no scan output gate for chain $k"
    }
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $previous_net
}
close $chain_file

set sizes [lmap chain $chains {llength $chain}]
puts "SCAN chains $sizes flops, $latches lockup latches, domains [llength $domains]"
