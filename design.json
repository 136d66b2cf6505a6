{
 "top": "tsc_top",
 "files": [
  "rtl/tsc_bank.sv",
  "rtl/tsc_bank_control.sv",
  "rtl/tsc_clock_gate.sv",
  "rtl/tsc_crossing_control.sv",
  "rtl/tsc_fifo_ram.sv",
  "rtl/tsc_fifo_read.sv",
  "rtl/tsc_leader_merge.sv",
  "rtl/tsc_output.sv",
  "rtl/tsc_packer.sv",
  "rtl/tsc_packet_decoder.sv",
  "rtl/tsc_record_join.sv",
  "rtl/tsc_record_merge.sv",
  "rtl/tsc_record_pack.sv",
  "rtl/tsc_reset_sync.sv",
  "rtl/tsc_sum_collect.sv",
  "rtl/tsc_tile.sv",
  "rtl/tsc_tile_calibrate.sv",
  "rtl/tsc_tile_compact.sv",
  "rtl/tsc_tile_input.sv",
  "rtl/tsc_tile_lane.sv",
  "rtl/tsc_tile_leader_out.sv",
  "rtl/tsc_tile_rank_merge.sv",
  "rtl/tsc_tile_region_sum.sv",
  "rtl/tsc_tile_sort8.sv",
  "rtl/tsc_top.sv",
  "rtl/tsc_tower_input.sv",
  "rtl/tsc_write_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.891,
   "target_ns": 0.891
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tsc_top_tb",
  "files": [
   "tb/tsc_top_scoreboard.sv",
   "tb/tsc_top_assertions.sv",
   "tb/tsc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=datapath",
   "+test=leaders",
   "+test=swap",
   "+test=stalls",
   "+test=phases",
   "+test=resets",
   "+test=cases",
   "+test=orbits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tsc_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64",
  "tsc_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/tsc_top.func.sdc",
   "constraints/tsc_top.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_header_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}