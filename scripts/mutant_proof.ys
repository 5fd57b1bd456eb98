# both copies, each flattened by the reader
read_slang -f reference.f --top idrija_cpr --ignore-assertions --ignore-timing --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_256x32 --blackboxed-module cpr_regs
rename idrija_cpr reference
read_slang -f mutant.f --top idrija_cpr --ignore-assertions --ignore-timing --blackboxed-module fakeregfile_128x64 --blackboxed-module fakeram7_256x32 --blackboxed-module cpr_regs
rename idrija_cpr mutant
proc
opt_clean

# gated registers load through an enable on gpu_clk
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

memory_collect
memory_map
opt_clean

# one global clock, the reset synchronizer's assertion taken at once
async2sync
formalff -clk2ff
select -assert-none t:$dff t:$dffe t:$adff t:$aldff t:$sdff t:$sdffe t:$sdffce t:$dffsr

# The macros and the cfg_clk register file are cut out. Their outputs become inputs shared by
# both copies and their inputs become compared outputs, which holds for any cfg_clk phase.
expose -evert t:fakeregfile_128x64 t:fakeram7_256x32 t:cpr_regs

# functional mode, scan_en and test_mode at 0
delete -input w:scan_en w:test_mode
setundef -undriven -zero
setundef -zero
opt_clean

miter -equiv -flatten reference mutant miter
hierarchy -top miter
techmap
opt -fast
aigmap
opt_clean
stat

# start of zeros, in which the core reset is asserted for the first edges
setundef -init -zero
write_aiger -zinit -map miter.map miter.aig

# The difference search takes a copy in which the register set, the rate link and the store link are
# held so that the unit enables, clears and loads its records on its own, with colors and memory data
# at 0. A difference found there is a difference of the full model.
cd miter
delete -input w:in_gpu_rst_n w:in_u_regs.xfer_req w:in_u_regs.xfer_set w:in_rate_valid w:in_rate_data w:in_store_ready
delete -input w:in_frag_color w:in_g_bank* w:in_g_rate_mem*
connect -set in_gpu_rst_n 1'b1
connect -set in_u_regs.xfer_req 1'b1
connect -set in_u_regs.xfer_set 37'd1
connect -set in_rate_valid 1'b1
connect -set in_store_ready 1'b1
cd ..
setundef -undriven -zero
opt -fast
opt_clean
write_aiger -zinit -map search.map search.aig
