[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
read_slang --top mmb_lookup --single-unit mmb_pkg.sv lookup_inflight.sv
prep -top mmb_lookup

[files]
mmb_pkg.sv
lookup_inflight.sv
