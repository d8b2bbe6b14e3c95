`verilator_config
// behavioural SRAM model from the platform
lint_off -file "*/fakeram_256x64.v"
lint_off -rule SPECIFYIGN -file "*/fakeram_256x64.v"
// bench integer arithmetic and blocking updates in clocked processes
lint_off -rule WIDTH -file "*tb_mxu_cache.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb_mxu_cache.sv"
lint_off -rule BLKSEQ -file "*tb_mxu_cache.sv"
lint_off -rule WIDTH -file "*tb_mxu_cache_write.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb_mxu_cache_write.sv"
lint_off -rule BLKSEQ -file "*tb_mxu_cache_write.sv"
