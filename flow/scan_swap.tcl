# ============================================================================
# scan_swap.tcl : swaps every flop for its scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_master $scan_pairs

# ---------------------------------------------------------------- scan enable
# The core side of the scan_en pad drives every scan enable, so the
# enable gets its own buffer tree in repair.
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
        set scan_en_net [[$inst findITerm p2c] getNet]
    }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
    error "scan_swap: the scan_en pad drives no net"
}

# ---------------------------------------------------------------- swap
# The twins have two more pins, so each flop is made anew under its old
# name with the same connections. Until the chains are stitched after
# global placement, each scan input reads its own flop's output, which
# changes nothing while scan_en is low.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_master($name)]} {
        if {[string match sg13g2_sdf* $name]} {
            incr kept
        }
        continue
    }
    set twin [odb::dbInst_create $block [$db findMaster $scan_master($name)] scan_swap_$swapped]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set flop_name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $flop_name

    [$twin findITerm SCE] connect $scan_en_net
    set q_net [[$twin findITerm Q] getNet]
    if {$q_net ne "NULL"} {
        [$twin findITerm SCD] connect $q_net
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] &&
        ![string match *gcp* [$master getName]] && [$master getType] eq "CORE"} {
        incr plain
        puts "SCAN not swapped: [$inst getName] ([$master getName])"
    }
}
puts "SCAN swapped $swapped flops, $kept already scan, $plain left plain"
