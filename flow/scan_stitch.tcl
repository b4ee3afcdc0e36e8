# Scan chains per shift clock: flops behind clk_ring fill the last ring_scan_chains chains,
# all others (clk_line, and clk_h and clk_q, which shift on clk_line) the rest. With
# order "location" each domain's flops are taken in a serpentine over bands of rows, so
# each chain stays in one area; "name" serves before placement.
proc scan_clock_root {net} {
    global scan_roots
    set start $net
    while {1} {
        if {[info exists scan_roots($net)]} {
            set scan_roots($start) $scan_roots($net)
            return $scan_roots($net)
        }
        foreach bterm [$net getBTerms] {
            set scan_roots($start) [$bterm getName]
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match u_clock_reset.* [$inst getName]]} {
            set scan_roots($start) clk_line
            return clk_line
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan stitch: clock net [$net getName] is driven by $master"
        }
    }
}

proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_scan_chains {order} {
    global scan_chains ring_scan_chains scan_chain_limit scan_roots
    array unset scan_roots
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(10 * 0.27 * $dbu)}]

    # scan flops by shift clock
    set domains [dict create line {} ring {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        set domain [expr {$root eq "clk_ring" ? "ring" : "line"}]
        lassign [$inst getLocation] x y
        set row_band [expr {$y / $band}]
        set key [expr {$order eq "location" ? ($row_band % 2 ? -$x : $x) : 0}]
        dict lappend domains $domain [list $row_band $key [$inst getName] $inst]
        [$inst findITerm SI] disconnect
    }

    set first_chain [dict create line 0 ring [expr {$scan_chains - $ring_scan_chains}]]
    set chain_count [dict create line [expr {$scan_chains - $ring_scan_chains}] ring $ring_scan_chains]
    set report {}
    dict for {domain entries} $domains {
        if {$order eq "location"} {
            set entries [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $entries]]]
        } else {
            set entries [lsort -dictionary -index 2 $entries]
        }
        set total [llength $entries]
        set count [dict get $chain_count $domain]
        set length [expr {($total + $count - 1) / $count}]
        # Chains over the limit are stitched all the same and reported; the floorplan check
        # fails on them.
        if {$length > $scan_chain_limit} {
            puts "WARNING scan stitch: $total $domain flops need chains of $length, over $scan_chain_limit"
        }
        for {set chain 0} {$chain < $count} {incr chain} {
            set members [lrange $entries [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
            if {![llength $members]} {
                error "scan stitch: chain $chain of $domain is empty"
            }
            # A chain must not end on a synchronizer's first stage, whose output may feed
            # only the second stage.
            if {[string match {*.stage1[$]*} [lindex $members end 2]] && [llength $members] > 1} {
                set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
            }
            set port [expr {[dict get $first_chain $domain] + $chain}]
            set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
            foreach entry $members {
                set inst [lindex $entry 3]
                [$inst findITerm SI] connect $previous
                set output_pin [$inst findITerm QN]
                if {[$output_pin getNet] eq "NULL"} {
                    $output_pin connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
                }
                set previous [$output_pin getNet]
            }
            set output [$block findBTerm "scan_out\[$port\]"]
            set old [$output getNet]
            if {$old ne $previous} {
                $output connect $previous
                remove_dead_driver $old
            }
            lappend report [list $port [expr {$domain eq "ring" ? "clk_ring" : "clk_line"}] [llength $members] \
                [lindex $members 0 2] [lindex $members end 2]]
        }
    }

    set file [open $::env(BUILD_DIR)/scan_chains.tsv w]
    puts $file "chain\tclock\tflops\tfirst\tlast"
    foreach entry [lsort -integer -index 0 $report] {
        puts $file [join $entry \t]
    }
    close $file
    puts "scan stitch ($order): [dict size $domains] domains, [llength $report] chains, [llength [dict get $domains line]] line and [llength [dict get $domains ring]] ring flops"
}

# After stitching, each scan port meets a chain's first or last flop directly. Put a
# buffer of its own between each scan port and the chain, placed at the port, as every
# other port has one from buffer_ports.
proc buffer_scan_ports {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "scan port buffers: no master $master_name"
    }
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set added 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "scan port buffers: [$bterm getName] has no net"
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            set inst [[lindex $iterms 0] getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                # already a lone buffer at the port; it must drive or be driven by the chain
                set other [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
                if {$other ne "NULL" && [llength [$other getITerms]] > 1} {
                    continue
                }
            }
        }
        # the port's net keeps the port's name, as the netlist readers expect
        if {[$net getName] eq [$bterm getName]} {
            $net rename "scan_${direction}_${index}_chain"
        }
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $port_net
        set buffer [odb::dbInst_create $block $master "scan_${direction}_${index}_port_buffer"]
        if {$direction eq "in"} {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        # at the port, inside the core; legalization moves it to a free site
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
    puts "scan port buffers: $added added"
}
