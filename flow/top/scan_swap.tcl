# each DFFHQNx<n> becomes the SDFHx<n> of its own Vt, under its own name, with
# its enable on scan_en; the reset synchronizers keep their asynchronous
# flops and stay out of the chains
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set group [$inst getGroup]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 4]"
}
