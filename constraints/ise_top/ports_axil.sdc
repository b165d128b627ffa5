# AXI4-LITE
# The master is clocked from axil_clk, so the budgets count from that pin.
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
    axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set_input_delay -clock axil_clk -max $axil_budget $axil_inputs
set_input_delay -clock axil_clk -min 0 $axil_inputs

set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
    axil_rdata[*] axil_rresp[*] irq}]
set_output_delay -clock axil_clk -max $axil_budget $axil_outputs
set_output_delay -clock axil_clk -min 0 $axil_outputs
