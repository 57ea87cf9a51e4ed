miter:
read_slang --top iq_regs gold/rtl/sync_2ff.sv gold/rtl/iq_regs.sv
hierarchy -top iq_regs
proc
flatten
rename iq_regs gold
design -stash gold

read_slang --top iq_regs gate/rtl/sync_2ff.sv gate/rtl/iq_regs.sv
hierarchy -top iq_regs
proc
flatten
rename iq_regs gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter

environment:
read_slang --top sync_2ff --top reset_sync gold/rtl/sync_2ff.sv gold/rtl/reset_sync.sv
read_verilog -formal -sv ring_environment.sv

aiger:
hierarchy -top ring_environment
proc
flatten
setundef -init -zero
opt -full
techmap
opt -fast
setundef -zero
clk2fflogic
opt -fast
techmap
opt -fast
setundef -init -zero
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit check.aig
