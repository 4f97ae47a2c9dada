# SEQUENCER AS BUILT
read_slang --top sequencer_crc_read -G MASKED=0 rtl/tongs_pkg.sv clock_gate_equiv.sv rtl/drain_sequencer.sv sequencer_crc_read.sv
proc
flatten
design -stash gold

# SEQUENCER THAT SEES THE RESTORE CRC ONLY WITH SWAP_DONE
read_slang --top sequencer_crc_read -G MASKED=1 rtl/tongs_pkg.sv clock_gate_equiv.sv rtl/drain_sequencer.sv sequencer_crc_read.sv
proc
flatten
design -stash gate

# EQUIVALENCE WITH MATCHED REGISTERS
design -copy-from gold -as gold sequencer_crc_read
design -copy-from gate -as gate sequencer_crc_read
equiv_make -blacklist sequencer_crc_read.unmatched gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_status -assert
