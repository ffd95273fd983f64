[tasks]
prove
bmc

[options]
prove: mode prove
prove: depth 1
bmc: mode bmc
bmc: depth 8

[engines]
prove: smtbmc z3
bmc: smtbmc --keep-going yices

[script]
read_slang dpd_pkg.sv dpd_aligner_divider.sv dpd_aligner.sv mutant.sv aligner_formal.sv --top aligner_formal
prep -top aligner_formal
# Every register powers up at 0, the reset state of both copies but for
# start_q of the mutant, so the copies agree until the first reset.
setundef -init -zero

[files]
dpd_pkg.sv
dpd_aligner_divider.sv
dpd_aligner.sv
mutant.sv
aligner_formal.sv
