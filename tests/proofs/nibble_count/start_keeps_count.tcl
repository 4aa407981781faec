# Both decoders keep their count on a start nibble instead of loading 1.
# The load is the mux on start in front of the count's register, found by
# its connections, since its name is made up by the reader.
foreach copy {u_design u_mutant} {
    set found [yosys tee -q -s result.string select -list \$driver\$$copy.nibble_count %ci1:+\$aldff\[D\] %ci1:+\$mux\[Y\] t:\$mux %i]
    set cells [regexp -all -inline {\S+} $found]
    if {[llength $cells] != 1} {
        error "expected one mux in front of $copy.nibble_count, found: $found"
    }
    set mux [lindex [split [lindex $cells 0] /] end]
    yosys connect -assert -port $mux S $copy.start
    yosys connect -assert -port $mux B 4'b0001
    yosys connect -port $mux B $copy.nibble_count
}
