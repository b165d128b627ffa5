# PORT BUDGETS
# Budgets count from the mean clock arrival at the slice's registers. Every
# slice port is registered at its pin, and the top has a flop within about
# 450 um of wire of each one.
if {$clock_name eq "core_clk"} {
    # Outside the slice a path takes about 80 ps of clock-to-output, 135 ps
    # of repeated wire at 30 ps per 100 um and 60 ps of skew between the top's
    # tree and the slice's, about 290 ps with the 5% derate. Half the period
    # goes outside each way, which leaves the slice about 290 ps between pin
    # and register.
    set input_budget 340
    set output_budget 340

    # re_ready crosses the spine back to the cell's register slice at the
    # top's west edge, up to 450 um away, and there enables its 215 output
    # flops. It takes 500 ps outside, so the slice drives it from the flop
    # at its pin within the remaining 158 ps.
    set ready_budget 500

    # Each chain ends in a lockup latch that opens on the falling edge. With
    # scan_en at 0 no register reads a scan input, so at core speed the scan
    # outputs keep a nominal budget that still times the latch.
    set chain_output_budget 100
} else {
    # Scan inputs come from the lockup latch that ends the previous chain,
    # which passes data at the falling edge, so they arrive about 10.3 ns
    # after the rising edge. 12 ns leaves the top 1.7 ns of margin and the
    # slice 8 ns. Outputs need only the wire to the next register, and 5 ns
    # still leaves the slice's own lockup latches 5 ns after the falling
    # edge. These budgets serve every port in the scan modes.
    set input_budget 12000
    set output_budget 5000
    set ready_budget 5000
    set chain_output_budget 5000
}
