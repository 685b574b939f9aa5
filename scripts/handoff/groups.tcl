# Port groups of the top

# Group, clock, budget in ns, inputs, outputs
set groups {
    voxel        core_clk 3.1   {vox_valid vox_data[*]}           {vox_ready}
    blocked_edge core_clk 3.5   {blk_ready}                       {blk_valid blk_data[*] blk_last}
    dma          core_clk 4.7   {dma_valid dma_data[*] dma_last}  {dma_ready}
    axi          cfg_clk  7.8   {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
                                {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}
    tap          tck      40.0  {tms tdi}                         {tdo}
    scan         core_clk 3.472 {scan_en scan_in[*]}              {scan_out[*] scan_phase[*]}
}

# Inputs with checks in the views that belong to no group
# Only the wire delay of the resets is bounded, so they are not compared with
# flat timing.
set ungrouped {rst_n cfg_rst_n trst_n}

# Sign-off's on-chip variation
set derate_early 0.95
set derate_late 1.05
