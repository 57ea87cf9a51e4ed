check:
read_slang --top ring_node --top sync_2ff gold/rtl/sync_2ff.sv gold/rtl/ring_node.sv
read_verilog -formal -sv ring_node_check.sv

aiger:
hierarchy -top ring_node_check
proc
flatten
setundef -init -zero
opt -full
techmap
opt -fast
setundef -zero
async2sync
opt -fast
dffunmap
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit check.aig
