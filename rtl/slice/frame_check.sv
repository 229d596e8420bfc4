// ----------------------------------------------------------------------
// frame_check.sv
// Packet and group structure of the received stream
// ----------------------------------------------------------------------

module frame_check
  import rxdl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_valid,
  input  logic [KIND_BITS-1:0]      in_kind,
  input  logic [DATA_BITS-1:0]      in_data,
  output logic                      write_valid,
  output logic [SLOTS-1:0]          write_flit,
  output logic [SLOTS-1:0]          write_sop,
  output logic [SLOTS-1:0]          write_eop,
  output logic [SLOTS-1:0][1:0]     write_class,
  output logic                      write_group_end,
  output logic                      write_group_error
);

  logic [4:0]                remaining;
  logic [1:0]                current_class;
  logic [3:0]                transfer_count;
  logic                      group_error;

  logic [SLOTS-1:0]          header;
  logic [SLOTS-1:0]          data;
  logic [SLOTS-1:0]          control;
  logic [SLOTS-1:0][4:0]     length;
  logic [SLOTS-1:0][1:0]     header_class;
  logic [SLOTS:0][4:0]       owed;
  logic [SLOTS-1:0][1:0]     slot_class;
  logic [1:0]                class_after;
  logic [SLOTS-1:0]          slot_error;
  logic [SLOTS-1:0]          slot_eop;
  logic                      transfer_error;
  logic                      group_end;

  // Slot decode
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      header[s]       = in_kind[2*s +: 2] == KIND_HEADER;
      data[s]         = in_kind[2*s +: 2] == KIND_DATA;
      control[s]      = in_kind[2*s +: 2] == KIND_CONTROL;
      length[s]       = in_data[FLIT_BITS*s + 2 +: 5];
      header_class[s] = in_data[FLIT_BITS*s +: 2];
    end
  end

  // Data flits still owed before each slot. The last header ahead of the
  // slot sets the count, so no slot waits on the one before it.
  always_comb begin
    for (int s = 0; s <= SLOTS; s++) begin
      logic [2:0] count;
      count = '0;
      for (int t = 0; t < s; t++) begin
        count = count + 3'(data[t]);
      end
      owed[s] = remaining - 5'(count);
      for (int h = 0; h < s; h++) begin
        if (header[h]) begin
          count = '0;
          for (int t = h + 1; t < s; t++) begin
            count = count + 3'(data[t]);
          end
          owed[s] = length[h] - 5'(count);
        end
      end
    end
  end

  // Class of each slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_class[s] = current_class;
      for (int h = 0; h <= s; h++) begin
        if (header[h]) begin
          slot_class[s] = header_class[h];
        end
      end
    end
    class_after = slot_class[SLOTS-1];
  end

  // Structure errors and packet ends
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_error[s] = (header[s] & (owed[s] != 5'd0))
                    | (data[s] & (owed[s] == 5'd0))
                    | (control[s] & (s != SLOTS - 1))
                    | (control[s] & (owed[s] != 5'd0));
      slot_eop[s]   = (header[s] & (length[s] == 5'd0))
                    | (data[s] & (owed[s] == 5'd1));
    end
  end

  assign group_end      = in_valid & control[SLOTS-1];
  assign transfer_error = |slot_error | (transfer_count == 4'(MAX_GROUP_TRANSFERS));

  // Stream state
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining      <= '0;
      current_class  <= '0;
      transfer_count <= '0;
      group_error    <= 1'b0;
    end else if (group_end) begin
      remaining      <= '0;
      current_class  <= '0;
      transfer_count <= '0;
      group_error    <= 1'b0;
    end else if (in_valid) begin
      remaining     <= owed[SLOTS];
      current_class <= class_after;
      group_error   <= group_error | transfer_error;
      if (transfer_count != 4'(MAX_GROUP_TRANSFERS)) begin
        transfer_count <= transfer_count + 4'd1;
      end
    end
  end

  // Two register stages to the hold buffer write
  logic                  stage_valid;
  logic [SLOTS-1:0]      stage_flit;
  logic [SLOTS-1:0]      stage_sop;
  logic [SLOTS-1:0]      stage_eop;
  logic [SLOTS-1:0][1:0] stage_class;
  logic                  stage_group_end;
  logic                  stage_group_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      write_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_flit        <= header | data;
    stage_sop         <= header;
    stage_eop         <= slot_eop;
    stage_class       <= slot_class;
    stage_group_end   <= control[SLOTS-1];
    stage_group_error <= group_error | transfer_error;
    write_flit        <= stage_flit;
    write_sop         <= stage_sop;
    write_eop         <= stage_eop;
    write_class       <= stage_class;
    write_group_end   <= stage_group_end;
    write_group_error <= stage_group_error;
  end

endmodule
