module upp_top (
  input  logic         core_clk,
  input  logic         ref_clk,
  input  logic         core_rst_n,
  input  logic         ref_rst_n,
  input  logic         hdr0_valid,
  output logic         hdr0_ready,
  input  logic [79:0]  hdr0_data,
  input  logic         hdr1_valid,
  output logic         hdr1_ready,
  input  logic [79:0]  hdr1_data,
  output logic         res0_valid,
  input  logic         res0_ready,
  output logic [47:0]  res0_data,
  output logic         res1_valid,
  input  logic         res1_ready,
  output logic [47:0]  res1_data,
  input  logic         evt_valid,
  input  logic [127:0] evt_data,
  output logic         evt_credit,
  output logic         evt_link_up,
  input  logic         evt_resync,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import upp_pkg::*;

  logic         core_reset_n;
  logic         ref_reset_n;
  logic         shard_reset_n;
  logic         table_ready;
  logic [1:0]   head_valid;
  logic [77:0]  head0_data;
  logic [77:0]  head1_data;
  logic [5:0]   head0_hash;
  logic [5:0]   head1_hash;
  logic [1:0]   advance;
  logic [4:0]   alloc0_index;
  logic [4:0]   alloc1_index;
  logic [1:0]   result_taken;
  logic [1:0]   result_hit;
  logic [1:0]   result_stash;
  logic [15:0]  lkp_valid;
  logic [141:0] lkp_data_west;
  logic [141:0] lkp_data_east;
  logic [15:0]  lkp_credit;
  logic [7:0]   op_valid;
  logic [95:0]  op_data_west;
  logic [95:0]  op_data_east;
  logic [7:0]   op_credit;
  logic [15:0]  ret_valid;
  logic [575:0] ret_data;
  logic [7:0]   ret_op_valid;
  logic [23:0]  ret_op_code;
  logic [7:0]   clear_done;
  logic [15:0]  station_lkp_credit;
  logic [7:0]   station_op_credit;
  logic [7:0]   station_op_valid;
  logic [23:0]  station_op_code;
  logic [7:0]   station_clear_done;
  logic         resync_active;
  logic         event_accepted;
  logic         event_dropped;
  logic         event_ignored;
  logic         event_invalid;
  logic         access_valid;
  logic         access_write;
  logic [7:0]   access_addr;
  logic         access_wdata;
  logic [31:0]  access_rdata;
  logic         access_settled;
  logic         sensor_write;
  logic [31:0]  sensor_control;
  logic [31:0]  sensor_result;
  logic [3:0]   sensor_sel;
  logic         sensor_start;
  logic [11:0]  sensor_code;
  logic         sensor_done;
  logic [15:0]  shard_scan_out;
  logic         unused_inputs;

  // resets
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  reset_sync u_ref_reset_sync (
    .clk(ref_clk),
    .rst_pin_n(ref_rst_n),
    .rst_n(ref_reset_n)
  );

  // one reset register for all eight shards, buffered along the spine by the flow
  always_ff @(posedge core_clk) begin
    shard_reset_n <= core_reset_n;
  end

  assign table_ready = &station_clear_done;

  // header streams
  upp_ingress u_ingress0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .table_ready(table_ready),
    .hdr_valid(hdr0_valid),
    .hdr_ready(hdr0_ready),
    .hdr_data(hdr0_data[77:0]),
    .advance(advance[0]),
    .result_taken(result_taken[0]),
    .head_valid(head_valid[0]),
    .head_data(head0_data),
    .head_hash(head0_hash)
  );

  upp_ingress u_ingress1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .table_ready(table_ready),
    .hdr_valid(hdr1_valid),
    .hdr_ready(hdr1_ready),
    .hdr_data(hdr1_data[77:0]),
    .advance(advance[1]),
    .result_taken(result_taken[1]),
    .head_valid(head_valid[1]),
    .head_data(head1_data),
    .head_hash(head1_hash)
  );

  // dispatch
  upp_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head0_key(head0_data[77:12]),
    .head1_key(head1_data[77:12]),
    .head0_hash(head0_hash),
    .head1_hash(head1_hash),
    .advance(advance),
    .alloc0_index(alloc0_index),
    .alloc1_index(alloc1_index),
    .lookup_credit(station_lkp_credit),
    .lkp_valid(lkp_valid),
    .lkp_data_west(lkp_data_west),
    .lkp_data_east(lkp_data_east)
  );

  // results
  upp_merge u_merge (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .alloc_valid(advance),
    .alloc0_index(alloc0_index),
    .alloc1_index(alloc1_index),
    .alloc0_tag_type({head0_data[77:76], head0_data[11:0]}),
    .alloc1_tag_type({head1_data[77:76], head1_data[11:0]}),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .ret_op_valid(ret_op_valid),
    .ret_op_code(ret_op_code),
    .lkp_credit(lkp_credit),
    .op_credit(op_credit),
    .clear_done(clear_done),
    .res0_valid(res0_valid),
    .res0_ready(res0_ready),
    .res0_data(res0_data),
    .res1_valid(res1_valid),
    .res1_ready(res1_ready),
    .res1_data(res1_data),
    .result_taken(result_taken),
    .result_hit(result_hit),
    .result_stash(result_stash),
    .station_lkp_credit(station_lkp_credit),
    .station_op_credit(station_op_credit),
    .station_op_valid(station_op_valid),
    .station_op_code(station_op_code),
    .station_clear_done(station_clear_done)
  );

  // events
  upp_event u_event (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .table_ready(table_ready),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_credit(evt_credit),
    .evt_link_up(evt_link_up),
    .evt_resync(evt_resync),
    .op_credit(station_op_credit),
    .op_valid(op_valid),
    .op_data_west(op_data_west),
    .op_data_east(op_data_east),
    .resync_active(resync_active),
    .event_accepted(event_accepted),
    .event_dropped(event_dropped),
    .event_ignored(event_ignored),
    .event_invalid(event_invalid)
  );

  // shards; column c holds shards 2c and 2c+1, columns 0 and 1 are west of the sensor
  upp_shard u_shard0 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[1:0]),
    .lkp_data(lkp_data_west),
    .lkp_credit(lkp_credit[1:0]),
    .op_valid(op_valid[0]),
    .op_data(op_data_west),
    .op_credit(op_credit[0]),
    .ret_valid(ret_valid[1:0]),
    .ret_data(ret_data[71:0]),
    .ret_op_valid(ret_op_valid[0]),
    .ret_op_code(ret_op_code[2:0]),
    .clear_done(clear_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(shard_scan_out[1:0])
  );

  upp_shard u_shard1 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[3:2]),
    .lkp_data(lkp_data_west),
    .lkp_credit(lkp_credit[3:2]),
    .op_valid(op_valid[1]),
    .op_data(op_data_west),
    .op_credit(op_credit[1]),
    .ret_valid(ret_valid[3:2]),
    .ret_data(ret_data[143:72]),
    .ret_op_valid(ret_op_valid[1]),
    .ret_op_code(ret_op_code[5:3]),
    .clear_done(clear_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(shard_scan_out[3:2])
  );

  upp_shard u_shard2 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[5:4]),
    .lkp_data(lkp_data_west),
    .lkp_credit(lkp_credit[5:4]),
    .op_valid(op_valid[2]),
    .op_data(op_data_west),
    .op_credit(op_credit[2]),
    .ret_valid(ret_valid[5:4]),
    .ret_data(ret_data[215:144]),
    .ret_op_valid(ret_op_valid[2]),
    .ret_op_code(ret_op_code[8:6]),
    .clear_done(clear_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(shard_scan_out[5:4])
  );

  upp_shard u_shard3 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[7:6]),
    .lkp_data(lkp_data_west),
    .lkp_credit(lkp_credit[7:6]),
    .op_valid(op_valid[3]),
    .op_data(op_data_west),
    .op_credit(op_credit[3]),
    .ret_valid(ret_valid[7:6]),
    .ret_data(ret_data[287:216]),
    .ret_op_valid(ret_op_valid[3]),
    .ret_op_code(ret_op_code[11:9]),
    .clear_done(clear_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(shard_scan_out[7:6])
  );

  upp_shard u_shard4 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[9:8]),
    .lkp_data(lkp_data_east),
    .lkp_credit(lkp_credit[9:8]),
    .op_valid(op_valid[4]),
    .op_data(op_data_east),
    .op_credit(op_credit[4]),
    .ret_valid(ret_valid[9:8]),
    .ret_data(ret_data[359:288]),
    .ret_op_valid(ret_op_valid[4]),
    .ret_op_code(ret_op_code[14:12]),
    .clear_done(clear_done[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(shard_scan_out[9:8])
  );

  upp_shard u_shard5 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[11:10]),
    .lkp_data(lkp_data_east),
    .lkp_credit(lkp_credit[11:10]),
    .op_valid(op_valid[5]),
    .op_data(op_data_east),
    .op_credit(op_credit[5]),
    .ret_valid(ret_valid[11:10]),
    .ret_data(ret_data[431:360]),
    .ret_op_valid(ret_op_valid[5]),
    .ret_op_code(ret_op_code[17:15]),
    .clear_done(clear_done[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(shard_scan_out[11:10])
  );

  upp_shard u_shard6 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[13:12]),
    .lkp_data(lkp_data_east),
    .lkp_credit(lkp_credit[13:12]),
    .op_valid(op_valid[6]),
    .op_data(op_data_east),
    .op_credit(op_credit[6]),
    .ret_valid(ret_valid[13:12]),
    .ret_data(ret_data[503:432]),
    .ret_op_valid(ret_op_valid[6]),
    .ret_op_code(ret_op_code[20:18]),
    .clear_done(clear_done[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(shard_scan_out[13:12])
  );

  upp_shard u_shard7 (
    .core_clk(core_clk),
    .core_rst_n(shard_reset_n),
    .lkp_valid(lkp_valid[15:14]),
    .lkp_data(lkp_data_east),
    .lkp_credit(lkp_credit[15:14]),
    .op_valid(op_valid[7]),
    .op_data(op_data_east),
    .op_credit(op_credit[7]),
    .ret_valid(ret_valid[15:14]),
    .ret_data(ret_data[575:504]),
    .ret_op_valid(ret_op_valid[7]),
    .ret_op_code(ret_op_code[23:21]),
    .clear_done(clear_done[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(shard_scan_out[15:14])
  );

  // register port and sensor
  upp_counters u_counters (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(access_rdata),
    .settled(access_settled),
    .table_ready(table_ready),
    .link_up(evt_link_up),
    .resync_active(resync_active),
    .hdr_valid({hdr1_valid, hdr0_valid}),
    .hdr_ready({hdr1_ready, hdr0_ready}),
    .result_taken(result_taken),
    .result_hit(result_hit),
    .result_stash(result_stash),
    .event_accepted(event_accepted),
    .event_dropped(event_dropped),
    .event_ignored(event_ignored),
    .event_invalid(event_invalid),
    .op_valid(station_op_valid),
    .op_code(station_op_code)
  );

  upp_regport u_regport (
    .ref_clk(ref_clk),
    .ref_rst_n(ref_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .sensor_write(sensor_write),
    .sensor_control(sensor_control),
    .sensor_result(sensor_result),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_settled(access_settled)
  );

  upp_sensor_if u_sensor_if (
    .clk(ref_clk),
    .rst_n(ref_reset_n),
    .write(sensor_write),
    .write_channel(reg_wdata[3:0]),
    .write_start(reg_wdata[8]),
    .control(sensor_control),
    .result(sensor_result),
    .sensor_sel(sensor_sel),
    .sensor_start(sensor_start),
    .sensor_code(sensor_code),
    .sensor_done(sensor_done)
  );

  pvt_sensor u_sensor (
    .clk(ref_clk),
    .sel(sensor_sel),
    .start(sensor_start),
    .code(sensor_code),
    .done(sensor_done)
  );

  // scan chains are stitched by the flow, chain n through shard n/2 chain n%2 and a share of the top
  assign scan_out = '0;

  // scan inputs used only after stitching, and reserved header bits
  assign unused_inputs = ^{scan_in[16], shard_scan_out, hdr0_data[79:78], hdr1_data[79:78]};

endmodule
