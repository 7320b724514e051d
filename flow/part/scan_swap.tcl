# each DFFHQNx<n> becomes the SDFHx<n> of its own Vt, under its own name, with
# its enable on scan_en; the scan inputs are stitched after global placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain > 0} {
    error "scan: $plain flops have no scan twin"
}

# clock gates that synthesis adds on shared enables come with SE tied low, so
# in shift mode their flops would hold; they take scan_en like the source's
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $scan_enable} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match TIELO* [$driver getName]]} {
        error "scan: [$inst getName]/SE is neither scan_en nor tied low"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
}
puts "scan: $opened synthesized clock gates opened by scan_en"
