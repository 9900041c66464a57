// Staging buffer of 128 page slots with its free-slot map.
module sre_slice_staging
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  output logic [6:0]   write_slot,        // reserved one cycle ahead
  input  logic         drop,
  input  logic [6:0]   drop_slot,
  input  logic         release_valid,
  input  logic [6:0]   release_slot,
  input  logic         read_enable,
  output logic [255:0] read_data
);

  function automatic logic [7:0] first_of_8(input logic [7:0] bits);
    return bits & ~(bits - 8'd1);
  endfunction

  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    return bits & ~(bits - 16'd1);
  endfunction

  // FREE SLOT SEARCH
  // Each octet of the map finds its lowest free slot while the octets are
  // ranked, so the reserving path is two short priority steps.
  logic [SLOT_COUNT-1:0] free_slots;    // neither held by a record nor reserved
  logic                  reserved_valid;
  logic                  reserve;
  logic [15:0]           octet_free;
  logic [15:0][7:0]      octet_first;
  logic [15:0][2:0]      octet_index;
  logic [15:0]           group_first;
  logic [SLOT_COUNT-1:0] taken;
  logic [3:0]            lowest_group;
  logic [2:0]            lowest_offset;

  assign reserve = write_enable || !reserved_valid;

  for (genvar octet = 0; octet < 16; octet++) begin : g_octet
    assign octet_free[octet]  = |free_slots[8*octet +: 8];
    assign octet_first[octet] = first_of_8(free_slots[8*octet +: 8]);
    assign taken[8*octet +: 8] = {8{reserve && group_first[octet]}} & octet_first[octet];

    always_comb begin
      octet_index[octet] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (octet_first[octet][bit_index])
          octet_index[octet] = octet_index[octet] | 3'(bit_index);
      end
    end
  end

  assign group_first = first_of_16(octet_free);

  always_comb begin
    lowest_group  = '0;
    lowest_offset = '0;
    for (int octet = 0; octet < 16; octet++) begin
      if (group_first[octet]) begin
        lowest_group  = lowest_group | 4'(octet);
        lowest_offset = lowest_offset | octet_index[octet];
      end
    end
  end

  // FREE MAP
  logic [SLOT_COUNT-1:0] dropped_slots;
  logic [SLOT_COUNT-1:0] released_slots;

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    assign dropped_slots[slot]  = drop && drop_slot == 7'(slot);
    assign released_slots[slot] = release_valid && release_slot == 7'(slot);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slots     <= '1;
      reserved_valid <= 1'b0;
    end else begin
      free_slots <= (free_slots & ~taken) | dropped_slots | released_slots;
      if (reserve)
        reserved_valid <= |octet_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reserve)
      write_slot <= {lowest_group, lowest_offset};
  end

  // BUFFER MACROS
  for (genvar part = 0; part < 4; part++) begin : g_buffer
    sre_regfile_128x64 u_buffer (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (release_slot),
      .read_data     (read_data[64*part +: 64]),
      .write_enable  (write_enable),
      .write_address (write_slot),
      .write_data    (write_data[64*part +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
