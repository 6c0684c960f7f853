s/^module pfu #(/module pfu_mutant #(/
s/    if (!core_rst_sync_n) begin/    if (!1'b1) begin/
