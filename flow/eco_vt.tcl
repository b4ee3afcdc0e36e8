# Functional ECO: cells that the patch keeps but that lie on its late paths take the SLVT
# flavour of the same cell. ASAP7's flavours of a cell share the footprint and the pin
# shapes, so a swapped cell keeps its place and its wires: the frozen placement holds and
# the frozen check counts the cell as resized. Clock-tree cells are left out (the tree is
# frozen), and so are the ECO's own cells, which the timing repair sizes itself.
#
# The late paths of the ECO start and end at release 1.0's registers, whose scan flops are
# LVT; their clock-to-output and setup time are most of what the patch can still gain once
# the gates between are SLVT.

proc eco_vt_is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# The SLVT master of an LVT or RVT cell, or "" where there is none.
proc eco_vt_fast_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast]} {
        return ""
    }
    if {[[ord::get_db] findMaster $fast] eq "NULL"} {
        return ""
    }
    return $fast
}

# Swaps, for up to `rounds` rounds, the cells on every path whose setup slack is below
# `margin` (ps), worst path first, at most `limit` cells in all. Cells named with
# `skip_prefix` stay. Each swap is a line of `report` (instance, old master, new master).
# Returns the swapped instances.
proc eco_vt_swap {margin limit rounds skip_prefix report} {
    set block [ord::get_db_block]
    set swapped [dict create]
    set file [open $report w]
    puts $file "# SLVT swaps on paths below $margin ps of setup slack, at most $limit cells"
    for {set round 1} {$round <= $rounds && [dict size $swapped] < $limit} {incr round} {
        set count 0
        set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        foreach path_end $ends {
            foreach pin [[$path_end path] pins] {
                set sta_inst [$pin instance]
                if {$sta_inst eq "NULL"} {
                    continue
                }
                set name [get_full_name $sta_inst]
                if {[dict exists $swapped $name] || [string match "${skip_prefix}*" $name]} {
                    continue
                }
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [eco_vt_is_clock_cell $inst]} {
                    continue
                }
                set fast [eco_vt_fast_master $inst]
                if {$fast eq ""} {
                    continue
                }
                set old [[$inst getMaster] getName]
                set untouched [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                replace_cell $sta_inst $fast
                $inst setDoNotTouch $untouched
                dict set swapped $name $inst
                puts $file "$name\t$old\t$fast"
                incr count
                if {[dict size $swapped] >= $limit} {
                    break
                }
            }
            if {[dict size $swapped] >= $limit} {
                break
            }
        }
        puts "eco vt: round $round, [llength $ends] ends below $margin ps, $count cells swapped;\
            worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
        if {$count == 0} {
            break
        }
    }
    close $file
    puts "eco vt: [dict size $swapped] cells swapped to SLVT"
    return [dict values $swapped]
}
