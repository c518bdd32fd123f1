{
 "top": "berkane_chip",
 "files": [
  "rtl/berkane_chip.v",
  "rtl/berkane_core.v",
  "rtl/candidate_lane.v",
  "rtl/clock_gate.v",
  "rtl/clock_mux.v",
  "rtl/colsum_store.v",
  "rtl/csi_crc16.v",
  "rtl/csi_header_ecc.v",
  "rtl/csi_rx.v",
  "rtl/ddr_out_cell.v",
  "rtl/frame_control.v",
  "rtl/gray_fifo.v",
  "rtl/input_fifo.v",
  "rtl/ivst.v",
  "rtl/lane_channel.v",
  "rtl/line_store.v",
  "rtl/nlm_normalize.v",
  "rtl/output_fifo.v",
  "rtl/output_queue.v",
  "rtl/patch_window.v",
  "rtl/reg_file.v",
  "rtl/reset_sync.v",
  "rtl/spi_slave.v",
  "rtl/sram_512x64.v",
  "rtl/sync_bit.v",
  "rtl/video_out.v",
  "rtl/vst.v",
  "rtl/weight_table.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "clk_host",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "spi_sck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "berkane_tb",
  "files": [
   "tb/dphy_feed.sv",
   "tb/berkane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=borders",
   "+test=zero_weight",
   "+test=errors",
   "+test=reset_rx",
   "+test=reset_out",
   "+test=reset_core",
   "+test=reset_spi",
   "+test=spi_tables",
   "+test=slow_link",
   "+test=test_mode",
   "+test=cold_start"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/berkane_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "dphy_rx"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/berkane_func.sdc"
  ]
 },
 "goal": {
  "figure": "pixel_rate_mpix",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}