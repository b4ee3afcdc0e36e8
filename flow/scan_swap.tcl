# Scan swap: every flop becomes its scan twin (DFFHQNxN to SDFHxN, same flavour), but the
# divider, which must keep counting through shift, and the asynchronous first stages of the
# reset synchronizers, which have no scan twin in the kit. SE goes to scan_en; the chains
# are stitched by scan_stitch.tcl.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_clock_reset.divider_* $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no scan twin for [$master getName]"
    }

    # one new instance in the old one's place, with the same nets and group
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

global_connect

set async_stages 0
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        incr async_stages
    }
}
puts "scan swap: $swapped flops swapped; left out [llength $kept] divider flops and $async_stages asynchronous first stages"
