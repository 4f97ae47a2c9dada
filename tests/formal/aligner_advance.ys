# ORIGINAL ENGINE
read_slang --top stream_engine rtl/tongs_pkg.sv clock_gate_equiv.sv rtl/models/fakeram7_64x256.v rtl/stage_ram.sv rtl/crc32_unit.sv rtl/byte_aligner.sv rtl/stream_engine.sv
proc
flatten
memory -nomap
rename stream_engine gold
design -stash gold

# ENGINE WITH THE MUTANT ALIGNER
read_slang --top stream_engine rtl/tongs_pkg.sv clock_gate_equiv.sv rtl/models/fakeram7_64x256.v rtl/stage_ram.sv rtl/crc32_unit.sv byte_aligner_mutant.sv rtl/stream_engine.sv
proc
flatten
memory -nomap
rename stream_engine gate
design -stash gate

# EQUIVALENCE WITH MATCHED REGISTERS
# The advance flag itself differs while packing, so it is left unmatched and every register and output
# that reads it must still match.
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist aligner_advance.unmatched gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status -assert
