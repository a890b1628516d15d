module mma_readout (
  input  logic              clk,
  input  logic              core_rst,

  input  logic              read_issue_valid,
  output logic              read_issue_ready,
  input  logic [1:0]        read_issue_ctx,
  input  logic [7:0]        read_issue_tag,

  output logic              ro_rd_valid,
  output logic [1:0]        ro_rd_ctx,
  output logic [6:0]        ro_rd_addr,
  input  logic [3:0][63:0]  cd_rd_data,

  output logic              read_done,
  output logic [1:0]        read_done_ctx,

  output logic              rd_valid,
  input  logic              rd_ready,
  output logic [255:0]      rd_data,
  output logic [7:0]        rd_tag,
  output logic [4:0]        rd_index
);

  logic       active;
  logic       fetching;
  logic [1:0] ctx;
  logic [7:0] tag;
  logic [6:0] fetch_addr;
  logic       start;
  logic       fetch;

  // words in flight and being gathered into a beat
  logic        land_valid;
  logic [1:0]  land_slot;
  logic [63:0] land_word;
  logic [63:0] gather [4];
  logic [2:0]  gather_count;
  logic [4:0]  gather_index;
  logic        gather_empty;
  logic        load_direct;
  logic        load_gathered;
  logic        load_out;

  assign read_issue_ready = !active;
  assign start = read_issue_valid && !active;
  assign land_word = cd_rd_data[ctx];

  // a beat moves to the port registers only once they are empty, which keeps
  // rd_ready off the data enables and still allows a beat every 4 cycles
  assign load_direct = land_valid && land_slot == 2'd3 && !rd_valid;
  assign load_gathered = gather_count == 3'd4 && !rd_valid;
  assign load_out = load_direct || load_gathered;

  // the first word of a beat is fetched only when the beat before leaves the gather registers
  assign gather_empty = gather_count == 3'd0 && !land_valid;
  assign fetch = fetching && (fetch_addr[1:0] != 2'd0 || gather_empty || load_out);

  assign ro_rd_valid = fetch;
  assign ro_rd_ctx = ctx;
  assign ro_rd_addr = fetch_addr;
  assign read_done = fetch && fetch_addr == 7'd127;
  assign read_done_ctx = ctx;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
      fetching <= 1'b0;
      land_valid <= 1'b0;
      gather_count <= 3'd0;
      rd_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (load_out && gather_index == 5'd31) begin
        active <= 1'b0;
      end

      if (start) begin
        fetching <= 1'b1;
      end else if (read_done) begin
        fetching <= 1'b0;
      end

      land_valid <= fetch;

      if (load_out) begin
        gather_count <= 3'd0;
      end else if (land_valid && land_slot == 2'd3) begin
        gather_count <= 3'd4;
      end else if (land_valid) begin
        gather_count <= gather_count + 3'd1;
      end

      if (load_out) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctx <= read_issue_ctx;
      tag <= read_issue_tag;
      fetch_addr <= 7'd0;
      gather_index <= 5'd0;
    end else begin
      if (fetch) begin
        fetch_addr <= fetch_addr + 7'd1;
      end
      if (load_out) begin
        gather_index <= gather_index + 5'd1;
      end
    end

    land_slot <= fetch_addr[1:0];

    for (int s = 0; s < 4; s++) begin
      if (land_valid && land_slot == 2'(s)) begin
        gather[s] <= land_word;
      end
    end

    if (load_out) begin
      rd_data[191:0] <= {gather[2], gather[1], gather[0]};
      rd_data[255:192] <= load_gathered ? gather[3] : land_word;
      rd_tag <= tag;
      rd_index <= gather_index;
    end
  end

endmodule
