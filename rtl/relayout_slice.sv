// Relayout slice
//
// A slice converts the runs of tiles that the dispatcher hands it through
// its own fabric lane. Source tiles stream into the source ring, their masks
// are decoded and remapped, the crossbar and the mask encoder build the
// destination tiles in the destination ring, and lane_tx writes them out
// once the allocator has granted their bases.

module relayout_slice #(
  // 2, 4 or 8; it must divide the 32 pixels of a tile. Set to 2 from the
  // first synthesis, which came nearest the planned slice size at 2.
  parameter int PIXELS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         run_valid,
  output logic         run_ready,
  input  logic [97:0]  run_data,
  output logic         run_done,
  output logic [1:0]   run_done_tag,

  output logic         size_valid,
  output logic [6:0]   size_words,
  input  logic         base_valid,
  input  logic [23:0]  base_offset,

  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [43:0]  rq_addr,
  output logic [4:0]   rq_len,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  output logic         wq_valid,
  input  logic         wq_ready,
  output logic [43:0]  wq_addr,
  output logic [4:0]   wq_len,
  output logic         wr_valid,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  input  logic         wr_credit,
  input  logic         wb_valid,

  input  logic         stat_clear,
  output logic         stat_meta_err,
  output logic         stat_ptr_err,
  output logic         idle
);

  // Reset, registered once before it fans out
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched in the flow.
  assign scan_out = '0;

  tie_low u_tie_low (
    .low (stat_ptr_err)
  );

  // Read side
  logic         kind_push;
  logic         kind_meta;
  logic [4:0]   kind_length;
  logic         kind_space;
  logic         ring_write;
  logic [6:0]   ring_address;
  logic [127:0] ring_data;
  logic [9:0]   src_written;
  logic [9:0]   src_released;
  logic         meta_valid;
  logic [127:0] meta_data;
  logic         meta_pop;
  logic         meta_error;

  logic         record_valid;
  logic         record_ready;
  logic [27:0]  record;

  logic         grant_valid;
  logic [23:0]  grant_base;
  logic [6:0]   grant_size;
  logic         grant_last;
  logic         grant_pop;

  lane_rx u_lane_rx (
    .clk          (clk),
    .rst_n        (reset_n),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .kind_push    (kind_push),
    .kind_meta    (kind_meta),
    .kind_length  (kind_length),
    .kind_space   (kind_space),
    .ring_write   (ring_write),
    .ring_address (ring_address),
    .ring_data    (ring_data),
    .ring_written (src_written),
    .meta_valid   (meta_valid),
    .meta_data    (meta_data),
    .meta_pop     (meta_pop)
  );

  req_gen u_req_gen (
    .clk          (clk),
    .rst_n        (reset_n),
    .run_valid    (run_valid),
    .run_ready    (run_ready),
    .run_data     (run_data),
    .run_done     (run_done),
    .run_done_tag (run_done_tag),
    .idle         (idle),
    .rq_valid     (rq_valid),
    .rq_ready     (rq_ready),
    .rq_addr      (rq_addr),
    .rq_len       (rq_len),
    .kind_push    (kind_push),
    .kind_meta    (kind_meta),
    .kind_length  (kind_length),
    .kind_space   (kind_space),
    .meta_valid   (meta_valid),
    .meta_data    (meta_data),
    .meta_pop     (meta_pop),
    .meta_error   (meta_error),
    .src_released (src_released),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record       (record),
    .wq_valid     (wq_valid),
    .wq_ready     (wq_ready),
    .wq_addr      (wq_addr),
    .wq_len       (wq_len),
    .wb_valid     (wb_valid),
    .grant_valid  (grant_valid),
    .grant_base   (grant_base),
    .grant_size   (grant_size),
    .grant_last   (grant_last),
    .grant_pop    (grant_pop)
  );

  // Source ring
  logic         decode_request;
  logic [6:0]   decode_address;
  logic         decode_grant;
  logic         decode_return;
  logic         cross_read_request;
  logic [6:0]   cross_read_address;
  logic         cross_read_grant;
  logic         cross_return;
  logic [127:0] src_data;

  src_buf u_src_buf (
    .clk            (clk),
    .rst_n          (reset_n),
    .write_enable   (ring_write),
    .write_address  (ring_address),
    .write_data     (ring_data),
    .decode_request (decode_request),
    .decode_address (decode_address),
    .decode_grant   (decode_grant),
    .decode_return  (decode_return),
    .cross_request  (cross_read_request),
    .cross_address  (cross_read_address),
    .cross_grant    (cross_read_grant),
    .cross_return   (cross_return),
    .read_data      (src_data)
  );

  // Decode and remap
  logic                           bank_room;
  logic                           pointers_room;
  logic                           report_room;
  logic                           pixels_valid;
  logic                           pixels_first;
  logic                           pixels_last;
  logic [PIXELS_PER_CYCLE*24-1:0] pixels_pointers;
  logic [27:0]                    tile_record;

  fmask_dec #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_fmask_dec (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record          (record),
    .src_written     (src_written),
    .read_request    (decode_request),
    .read_address    (decode_address),
    .read_grant      (decode_grant),
    .read_return     (decode_return),
    .read_data       (src_data),
    .bank_room       (bank_room),
    .pointers_room   (pointers_room),
    .report_room     (report_room),
    .pixels_valid    (pixels_valid),
    .pixels_first    (pixels_first),
    .pixels_last     (pixels_last),
    .pixels_pointers (pixels_pointers),
    .tile_record     (tile_record)
  );

  logic         decoded_valid;
  logic [27:0]  decoded_record;
  logic [2:0]   decoded_count;
  logic [6:0]   decoded_size;
  logic [1:0]   queue_full;
  logic [55:0]  queue_record;
  logic [5:0]   queue_count;
  logic [13:0]  queue_size;
  logic [1:0]   queue_release;
  logic [511:0] referenced;
  logic [767:0] new_pointers;
  logic         pointers_release;

  frag_remap #(
    .PIXELS_PER_CYCLE (PIXELS_PER_CYCLE)
  ) u_frag_remap (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .pixels_valid     (pixels_valid),
    .pixels_first     (pixels_first),
    .pixels_last      (pixels_last),
    .pixels_pointers  (pixels_pointers),
    .tile_record      (tile_record),
    .bank_room        (bank_room),
    .pointers_room    (pointers_room),
    .decoded_valid    (decoded_valid),
    .decoded_record   (decoded_record),
    .decoded_count    (decoded_count),
    .decoded_size     (decoded_size),
    .queue_full       (queue_full),
    .queue_record     (queue_record),
    .queue_count      (queue_count),
    .queue_size       (queue_size),
    .queue_release    (queue_release),
    .referenced       (referenced),
    .new_pointers     (new_pointers),
    .pointers_release (pointers_release)
  );

  // Sizes, bases and status
  logic        send_valid;
  logic [23:0] send_base;
  logic [2:0]  send_count;
  logic [1:0]  send_tile;
  logic        send_pop;

  tile_ctl u_tile_ctl (
    .clk            (clk),
    .rst_n          (reset_n),
    .report_start   (pixels_first && tile_record[26]),
    .report_room    (report_room),
    .decoded_valid  (decoded_valid),
    .decoded_report (decoded_record[26]),
    .decoded_count  (decoded_count),
    .decoded_size   (decoded_size),
    .decoded_tile   (decoded_record[24:23]),
    .decoded_last   (decoded_record[25]),
    .size_valid     (size_valid),
    .size_words     (size_words),
    .base_valid     (base_valid),
    .base_offset    (base_offset),
    .grant_valid    (grant_valid),
    .grant_base     (grant_base),
    .grant_size     (grant_size),
    .grant_last     (grant_last),
    .grant_pop      (grant_pop),
    .send_valid     (send_valid),
    .send_base      (send_base),
    .send_count     (send_count),
    .send_tile      (send_tile),
    .send_pop       (send_pop),
    .meta_error     (meta_error),
    .stat_clear     (stat_clear),
    .stat_meta_err  (stat_meta_err)
  );

  // Conversion
  logic         mask_start;
  logic [6:0]   mask_address;
  logic [27:0]  mask_record;
  logic [2:0]   mask_count;
  logic         mask_idle;
  logic         mask_write_request;
  logic [6:0]   mask_write_address;
  logic [127:0] mask_write_data;
  logic         mask_write_grant;
  logic         cross_write_request;
  logic         cross_write_grant;
  logic [6:0]   cross_write_address;
  logic [127:0] cross_write_data;
  logic [7:0]   dst_released;
  logic         tile_done;
  logic [6:0]   tile_size;
  logic         tile_last;

  fmask_enc u_fmask_enc (
    .clk              (clk),
    .rst_n            (reset_n),
    .start            (mask_start),
    .start_address    (mask_address),
    .tile_record      (mask_record),
    .tile_count       (mask_count),
    .new_pointers     (new_pointers),
    .pointers_release (pointers_release),
    .idle             (mask_idle),
    .write_request    (mask_write_request),
    .write_address    (mask_write_address),
    .write_data       (mask_write_data),
    .write_grant      (mask_write_grant)
  );

  xbar u_xbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .queue_full    (queue_full),
    .queue_record  (queue_record),
    .queue_count   (queue_count),
    .queue_size    (queue_size),
    .referenced    (referenced),
    .queue_release (queue_release),
    .mask_start    (mask_start),
    .mask_address  (mask_address),
    .mask_record   (mask_record),
    .mask_count    (mask_count),
    .mask_idle     (mask_idle),
    .src_written   (src_written),
    .src_released  (src_released),
    .read_request  (cross_read_request),
    .read_address  (cross_read_address),
    .read_grant    (cross_read_grant),
    .read_return   (cross_return),
    .read_data     (src_data),
    .dst_released  (dst_released),
    .write_request  (cross_write_request),
    .write_address  (cross_write_address),
    .write_data     (cross_write_data),
    .write_grant    (cross_write_grant),
    .tile_done     (tile_done),
    .tile_size     (tile_size),
    .tile_last     (tile_last)
  );

  // Destination ring and lane
  logic         dst_read_request;
  logic [6:0]   dst_read_address;
  logic         dst_arrived;
  logic         park_push;
  logic         park_pop;
  logic [127:0] meta_beat;
  logic [15:0]  meta_strobe;
  logic         meta_taken;

  dst_buf u_dst_buf (
    .clk            (clk),
    .rst_n          (reset_n),
    .cross_request  (cross_write_request),
    .cross_address  (cross_write_address),
    .cross_data     (cross_write_data),
    .cross_grant    (cross_write_grant),
    .mask_request   (mask_write_request),
    .mask_address   (mask_write_address),
    .mask_data      (mask_write_data),
    .mask_grant     (mask_write_grant),
    .read_request   (dst_read_request),
    .read_address   (dst_read_address),
    .read_arrived   (dst_arrived),
    .park_push      (park_push),
    .park_pop       (park_pop),
    .meta_select    (meta_taken),
    .meta_data      (meta_beat),
    .lane_data      (wr_data)
  );

  meta_enc u_meta_enc (
    .clk         (clk),
    .rst_n       (reset_n),
    .tile_start  (send_pop),
    .tile_base   (send_base),
    .tile_count  (send_count),
    .tile_index  (send_tile),
    .beat_taken  (meta_taken),
    .beat_data   (meta_beat),
    .beat_strobe (meta_strobe)
  );

  lane_tx u_lane_tx (
    .clk          (clk),
    .rst_n        (reset_n),
    .tile_done    (tile_done),
    .tile_size    (tile_size),
    .tile_last    (tile_last),
    .send_valid   (send_valid),
    .send_pop     (send_pop),
    .meta_strobe  (meta_strobe),
    .meta_taken   (meta_taken),
    .read_request (dst_read_request),
    .read_address (dst_read_address),
    .read_arrived (dst_arrived),
    .dst_released (dst_released),
    .park_push    (park_push),
    .park_pop     (park_pop),
    .wr_valid     (wr_valid),
    .wr_strb      (wr_strb),
    .wr_credit    (wr_credit)
  );

endmodule
