# release 1.3 is patched into the routed database of release 1.2, whose stages stay as they are
set eco(base) build/layout/final.odb
set eco(results) build/eco/layout
set eco(patch) build/eco/patch/patch.tsv
# names of the patch's own cells and nets
set eco(prefix) frag_off_eco_
# chain 15 holds the cfg_clk flops alone
set eco(scan_chains) {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set eco(scan_per_chain) 2
# a net of the base that the patch loads this often drives the new loads through a buffer
set eco(isolate_loads) 3
set eco(isolate_buffer) BUFx2_ASAP7_75t_R
