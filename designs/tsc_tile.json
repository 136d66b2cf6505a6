{
 "top": "tsc_tile",
 "files": [
  "rtl/tsc_clock_gate.sv",
  "rtl/tsc_tile.sv",
  "rtl/tsc_tile_calibrate.sv",
  "rtl/tsc_tile_compact.sv",
  "rtl/tsc_tile_input.sv",
  "rtl/tsc_tile_lane.sv",
  "rtl/tsc_tile_leader_out.sv",
  "rtl/tsc_tile_rank_merge.sv",
  "rtl/tsc_tile_region_sum.sv",
  "rtl/tsc_tile_sort8.sv"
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
  "sync": true
 },
 "bench": {
  "top": "tsc_top_tb",
  "files": [
   "rtl/tsc_bank.sv",
   "rtl/tsc_bank_control.sv",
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
   "rtl/tsc_top.sv",
   "rtl/tsc_tower_input.sv",
   "rtl/tsc_write_queue.sv",
   "tb/tsc_top_scoreboard.sv",
   "tb/tsc_top_assertions.sv",
   "tb/tsc_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=datapath",
   "+test=leaders",
   "+test=swap",
   "+test=stalls",
   "+test=phases",
   "+test=resets",
   "+test=cases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tsc_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile.mk",
  "sdc": [
   "constraints/tsc_tile.func.sdc",
   "constraints/tsc_tile.shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}