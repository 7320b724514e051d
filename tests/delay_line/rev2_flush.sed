s/^    input rst_n,$/    input rst_n,\n    input ring_rst_n,/
s/^        \.rst_n(rst_n),$/        .rst_n(rst_n),\n        .flush(~ring_rst_sync_n),/
s/^    dmp_toggle_tx #($/    wire ring_rst_sync_n;\n\n    dmp_sync2 u_ring_rst_sync (\n        .clk(clk),\n        .d(ring_rst_n),\n        .q(ring_rst_sync_n)\n    );\n\n    dmp_toggle_tx #(/
