read_slang --top iq_credit -G ENTRIES=64 gold/rtl/iq_pkg.sv gold/rtl/iq_credit.sv
proc
rename iq_credit gold
design -stash gold

read_slang --top iq_credit -G ENTRIES=64 gate/rtl/iq_pkg.sv gate/rtl/iq_credit.sv
proc
rename iq_credit gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter

opt -full
techmap
opt -fast
setundef -zero
setundef -init -zero
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit check.aig
