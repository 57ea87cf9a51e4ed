miter:
read_slang --top payload_read_check icg_model.sv gold/rtl/iq_pkg.sv gold/rtl/iq_payload.sv gold/rtl/payload_ram.sv gold/rtl/clock_gate.sv gold/rtl/iq_issue.sv gold/tb/models/fakeregfile_32x46.sv payload_read_check.sv
hierarchy -top payload_read_check
proc
flatten
rename payload_read_check gold
design -stash gold

read_slang --top payload_read_check icg_model.sv gate/rtl/iq_pkg.sv gate/rtl/iq_payload.sv gate/rtl/payload_ram.sv gate/rtl/clock_gate.sv gate/rtl/iq_issue.sv gate/tb/models/fakeregfile_32x46.sv payload_read_check.sv
hierarchy -top payload_read_check
proc
flatten
rename payload_read_check gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter

# scan_en is held low, as in the functional mode and in the sign-off's netlist runs
functional:
delete -port miter/in_scan_en
connect -set in_scan_en 1'b0

aiger:
memory_map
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
