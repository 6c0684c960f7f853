s/^module pfu #(/module pfu_mutant #(/
s/  assign run = core_rst_sync_n && release_q\[2\];/  assign run = core_rst_sync_n \&\& release_q[1];/
