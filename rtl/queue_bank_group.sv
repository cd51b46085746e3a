// Queue banks with their read tree, forwarding and stage 3 write.
module queue_bank_group
  import tx_scheduler_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic          clk,
  input  logic          reset,

  // STAGE 1 READ
  input  logic          read_valid,
  input  queue_id_t     read_queue_id,
  input  logic [7:0]    read_queue_onehot,

  // STAGE 2
  input  queue_id_t     stage2_queue_id,
  output queue_entry_t  stage2_entry,
  input  queue_fields_t write_fields,
  input  queue_update_t write_update,

  // BANK CLEAR
  input  logic          clearing,
  input  logic [6:0]    clear_row
);

  function automatic queue_entry_t field_mask(queue_fields_t fields);
    return {{16{fields.length}}, {20{fields.quantum}}, {22{fields.deficit}}};
  endfunction

  // STAGE 3 WRITE AND PREVIOUS WRITE
  logic [BANKS-1:0] stage3_bank;
  logic             stage3_clear;
  queue_id_t        stage3_queue_id;
  queue_fields_t    stage3_fields;
  queue_update_t    stage3_update;
  queue_entry_t     stage3_entry;
  queue_entry_t     previous_entry;

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // STAGE 2 SOURCES
  logic          stage3_match;
  logic          previous_match;
  queue_fields_t stage3_choice;
  queue_fields_t previous_choice;
  queue_fields_t bank_choice;
  queue_fields_t stage3_take;
  queue_fields_t previous_take;
  queue_fields_t bank_take;

  // BANKS AND READ TREE
  // Absent banks read as zero, so the tree keeps its shape for 16.
  logic [BANKS-1:0]       read_enable;
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0]       read_select;      // bank read at the last edge
  logic [15:0][57:0]      bank_data;
  logic [15:0][57:0]      bank_select;
  logic [7:0][57:0]       pair_entry;
  logic [57:0]            west_low;
  logic [57:0]            west_high;
  logic [57:0]            east_low;
  logic [57:0]            east_high;
  logic [57:0]            west_entry;
  logic [57:0]            east_entry;
  logic [57:0]            forward_entry;

  // SOURCE CHOICE
  // Each field of the stage 2 entry comes from the newest of the write that
  // lands then, the write before it and the bank. The choice is registered in
  // stage 1, so that stage 2 is one OR tree of gated sources.
  // The picked queue arrives late and one-hot, so it meets its row last.
  assign stage3_match = (read_queue_id[10:3] == stage2_queue_id[10:3]) & |(read_queue_onehot & (8'd1 << stage2_queue_id[2:0]));
  assign previous_match = (read_queue_id[10:3] == stage3_queue_id[10:3]) & |(read_queue_onehot & (8'd1 << stage3_queue_id[2:0]));
  assign stage3_choice = write_fields & {3{stage3_match}};
  assign previous_choice = stage3_fields & {3{previous_match}} & ~stage3_choice;
  assign bank_choice = ~(stage3_choice | previous_choice);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_take <= '0;
      previous_take <= '0;
      bank_take <= '0;
      read_select <= '0;
    end else begin
      stage3_take <= stage3_choice;
      previous_take <= previous_choice;
      bank_take <= bank_choice;
      read_select <= read_enable;
    end
  end

  // STAGE 3 ENTRY
  assign stage3_entry.length = stage3_update.length;
  assign stage3_entry.quantum = stage3_update.quantum;
  assign stage3_entry.deficit = finish_deficit(stage3_update.deficit);

  // BANKS
  assign write_data = stage3_clear ? 64'd0 : {6'd0, stage3_entry};
  assign write_mask = stage3_clear ? {64{1'b1}} : {6'd0, field_mask(stage3_fields)};

  for (genvar b = 0; b < 16; b++) begin : g_bank
    if (b < BANKS) begin : g_present
      assign read_enable[b] = read_valid & (read_queue_id[10:7] == 4'(b));

      sram_2p_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable[b]),
        .read_address  (read_queue_id[6:0]),
        .read_data     (read_data[b]),
        .write_enable  (stage3_bank[b]),
        .write_address (stage3_queue_id[6:0]),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );

      assign bank_data[b] = read_data[b][57:0];
      assign bank_select[b] = field_mask(bank_take & {3{read_select[b]}});
    end else begin : g_absent
      assign bank_data[b] = '0;
      assign bank_select[b] = '0;
    end
  end

  // READ TREE
  // One AND-OR per bit beside each pin-facing pair, then two OR levels per
  // side. Synthesis keeps each pair's gates apart, so that the flow can place
  // them at the pair's channel.
  for (genvar p = 0; p < 8; p++) begin : g_pair
    read_pair #(
      .WIDTH (58)
    ) u_read_pair (
      .first_data    (bank_data[2*p]),
      .first_select  (bank_select[2*p]),
      .second_data   (bank_data[2*p+1]),
      .second_select (bank_select[2*p+1]),
      .pair_data     (pair_entry[p])
    );
  end

  assign west_low = pair_entry[0] | pair_entry[1];
  assign west_high = pair_entry[2] | pair_entry[3];
  assign east_low = pair_entry[4] | pair_entry[5];
  assign east_high = pair_entry[6] | pair_entry[7];
  assign west_entry = west_low | west_high;
  assign east_entry = east_low | east_high;

  // FORWARDING
  assign forward_entry = (previous_entry & field_mask(previous_take)) | (stage3_entry & field_mask(stage3_take));
  assign stage2_entry = west_entry | east_entry | forward_entry;

  // STAGE 3 WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_bank <= '0;
      stage3_clear <= 1'b0;
      stage3_fields <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        stage3_bank[b] <= clearing | ((|write_fields) & (stage2_queue_id[10:7] == 4'(b)));
      end
      stage3_clear <= clearing;
      stage3_fields <= write_fields;
    end
  end

  always_ff @(posedge clk) begin
    stage3_queue_id <= clearing ? {4'd0, clear_row} : stage2_queue_id;
    stage3_update <= write_update;
    previous_entry <= stage3_entry;
  end

endmodule
