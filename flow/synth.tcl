yosys -import
set rtl [split [string trim $::env(RTL)]]
set out $::env(OUT)

read_slang -D SYNTHESIS --empty-blackboxes flow/ecp5_cells.sv {*}$rtl --top tp_top
synth_ecp5 -nowidelut -top tp_top
stat
tee -o $out/stat.txt stat
write_json $out/tp_top.json
