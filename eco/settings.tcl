# A change of function is patched into a routed database, whose stages stay as they are. make passes the
# base database and the names of the change (eco/eco.mk).
set eco(base) $::env(ECO_BASE)
set eco(results) build/eco/layout
set eco(patch) build/eco/patch/patch.tsv

# names of the patch's own cells and nets, and of the registers that the change adds
set eco(prefix) $::env(ECO_PREFIX)
set eco(registers) $::env(ECO_REGISTERS)
# chain 15 holds the cfg_clk flops alone
set eco(scan_chains) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set eco(scan_per_chain) 2
# a net of the base that the patch loads this often drives the new loads through a buffer
set eco(isolate_loads) 3
set eco(isolate_buffer) BUFx2_ASAP7_75t_R
