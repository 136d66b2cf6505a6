read_slang -D SYNTHESIS rtl/ICGx1_ASAP7_75t_R.v rtl/tsc_clock_gate.sv rtl/tsc_record_pack.sv rtl/tsc_write_queue.sv rtl/tsc_packer.sv mutant/tsc_packer.sv packer_leader_clear.sv --top packer_leader_clear
prep -top packer_leader_clear
flatten
formalff -declockgate
opt_clean
write_json miter.json
