# EXTRACTION AS SIGN-OFF READS IT
# Sign-off's corners scale the nominal rules' capacitance: 12% above at the
# slow corner, 12% below at the fast one. The ports' own nets between the
# bond pads and the pad cells carry no wire, since the SDC gives their load.
# Read otherwise, the driving cell on spi_sclk met 1.9 pF there and the SPI
# clock came 3 ns late.
proc read_extraction {name {scale 1.12}} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::results/$name.nominal.spef
    set adjusted $::results/$name.spef
    write_spef $nominal

    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] { dict set ports [$bterm getName] 1 }
    set in [open $nominal]
    set out [open $adjusted w]
    set names [dict create]
    set section ""
    set skip 0
    while {[gets $in line] >= 0} {
        set first [lindex [split $line] 0]
        if {$first eq "*NAME_MAP" || $first eq "*PORTS"} {
            set section $first
        } elseif {$first eq "*D_NET"} {
            set section net
            set net [lindex $line 1]
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            set skip [dict exists $ports $net]
            if {!$skip} {
                set line "*D_NET [lindex $line 1] [expr {[lindex $line 2] * $scale}]"
            }
        } elseif {$first eq "*CAP" || $first eq "*RES" || $first eq "*CONN"} {
            set section [expr {$first eq "*CAP" ? "cap" : "net"}]
        } elseif {$section eq "*NAME_MAP" && [string match {\**} $first] && [llength $line] == 2} {
            dict set names $first [lindex $line 1]
        } elseif {$section eq "cap" && [string is integer -strict $first]} {
            set line [lreplace $line end end [expr {[lindex $line end] * $scale}]]
        }
        if {!$skip} { puts $out $line }
        if {$first eq "*END"} { set skip 0 }
    }
    close $in
    close $out
    read_spef $adjusted
    file delete $nominal $adjusted
}

