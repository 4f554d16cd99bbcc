# Packer mutant miter

# Read the packer as written
read_verilog -sv rtl/slice/wab_slice_packer.sv rtl/common/wab_clock_gate.sv
read_verilog -sv tb/cells/ICGx1_ASAP7_75t_R.sv scripts/prove_packer_env.sv
read_verilog -sv -lib rtl/common/wab_page_ram.sv
hierarchy -top wab_packer_proof_env
proc
flatten

# Turn each clock gate into an enable of the registers behind it
formalff -declockgate

# Cut out the page SRAMs
# Their read data become inputs, which the miter shares between both copies,
# and their pins become outputs, which it compares.
select -assert-count 4 t:wab_page_ram
expose -evert t:wab_page_ram
opt_clean

# Check that no gate latch is left, and keep the copy as the reference
select -assert-none t:$dlatch
rename wab_packer_proof_env gold
design -stash gold

# Read the mutated packer the same way
read_verilog -sv build/prove-packer/gate.sv rtl/common/wab_clock_gate.sv
read_verilog -sv tb/cells/ICGx1_ASAP7_75t_R.sv scripts/prove_packer_env.sv
read_verilog -sv -lib rtl/common/wab_page_ram.sv
hierarchy -top wab_packer_proof_env
proc
flatten
formalff -declockgate
select -assert-count 4 t:wab_page_ram
expose -evert t:wab_page_ram
opt_clean
select -assert-none t:$dlatch
rename wab_packer_proof_env gate
design -copy-from gold -as gold gold

# Compare every output in every cycle, from a start of zeros
miter -equiv -flatten gold gate miter
hierarchy -top miter
formalff -clk2ff
setundef -init -zero
write_rtlil build/prove-packer/miter.il

# Write the bit-level miter for ABC
# The undefined bits left are the padding of indexed selects, which no index
# reaches, and proc's branches that a later assignment overrides.
techmap
setundef -zero
opt -fast
aigmap
write_aiger -zinit -ywmap build/prove-packer/miter.ywj build/prove-packer/miter.aig
