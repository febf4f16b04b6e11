yosys -import

read_slang -D SYNTHESIS flow/ecp5_blackboxes.sv -f flow/rtl_files.f --top router_top
hierarchy -check -top router_top

synth_ecp5 -top router_top -nowidelut -json build/synth/router_top.json
tee -o build/synth/stat.txt stat
