proc figure {object kind value} {
    if {$value eq "none"} {
        puts "FIGURE $object $kind none"
    } else {
        puts [format "FIGURE %s %s %.2f" $object $kind $value]
    }
}

# worst of the paths found, as setup (arrival past the required edge) or hold
proc worst_margin {paths side period} {
    set worst none
    foreach path $paths {
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        set margin [expr {$side eq "max" ? $arrival - $required + $period : $required - $arrival}]
        if {$worst eq "none" || $margin > $worst} {
            set worst $margin
        }
    }
    return $worst
}

proc latest_arrival {paths side} {
    set found none
    foreach path $paths {
        set arrival [get_property $path arrival]
        if {$found eq "none" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
        }
    }
    return $found
}

# inputs: setup and hold of each data edge against the port's clock
foreach {name clock} $::env(MODEL_INPUTS) {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock $port
    foreach edge {rise fall} {
        foreach {side kind} {max setup min hold} {
            set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            figure $name ${kind}_$edge [worst_margin $paths $side $period]
        }
    }
}

# outputs: clock to output, latest and earliest. The model keeps no
# exception that ends at a port, so a port that the mode leaves
# unconstrained is read with its exception lifted, and noted
foreach {name clock} $::env(MODEL_OUTPUTS) {
    set port [get_ports $name]
    set_output_delay 0 -clock $clock $port
    if {![llength [find_timing_paths -from [get_clocks $clock] -to $port]]} {
        unset_path_exceptions -to $port
        puts "NOTE $name exception lifted"
    }
    foreach edge {rise fall} {
        foreach side {max min} {
            set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side]
            figure $name out_${side}_$edge [latest_arrival $paths $side]
        }
    }
}
