# ==============================================================================
# pin_order.tcl : north edge pin order, west to east
# ==============================================================================

# Each bus is laid out with its least significant bit furthest west. The order
# follows the port table of the twfl Interface Specification, section 1, and is
# frozen at RTL freeze.
set pin_order {
    smp_valid
    smp_ia
    smp_ib
    smp_ic
    tod_ns
    trig_flag
    clk
    rst_n
    evt_valid
    evt_last
    evt_data
    evt_ready
    aclk
    aresetn
    s_axi_awaddr
    s_axi_awvalid
    s_axi_awready
    s_axi_wdata
    s_axi_wstrb
    s_axi_wvalid
    s_axi_wready
    s_axi_bresp
    s_axi_bvalid
    s_axi_bready
    s_axi_araddr
    s_axi_arvalid
    s_axi_arready
    s_axi_rdata
    s_axi_rresp
    s_axi_rvalid
    s_axi_rready
    scan_en
    test_mode
    scan_in
    scan_out
}
