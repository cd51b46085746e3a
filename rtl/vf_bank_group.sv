// VF banks with their read multiplexer, forwarding and stage 3 write.
module vf_bank_group
  import tx_scheduler_pkg::*;
#(
  parameter int TENANTS = 16
) (
  input  logic          clk,
  input  logic          reset,

  // STAGE 0 READ
  input  logic          read_valid,
  input  logic [7:0]    read_index,

  // STAGE 1
  output queue_rounds_t stage1_rounds,
  output logic [2:0]    stage1_pointer,

  // STAGE 2
  input  logic [7:0]    stage2_index,
  output vf_entry_t     stage2_entry,
  input  vf_fields_t    write_fields,
  input  vf_update_t    write_update,

  // BANK CLEAR
  input  logic          clearing,
  input  logic [5:0]    clear_row
);

  localparam int BANKS = (TENANTS + 3) / 4;
  localparam int PAIRS = (BANKS + 1) / 2;

  function automatic vf_entry_t field_mask(vf_fields_t fields);
    return {{3{fields.pointer}}, {17{fields.rounds}}, {20{fields.quantum}}, {22{fields.deficit}}};
  endfunction

  // STAGE 3 WRITE AND PREVIOUS WRITE
  logic [BANKS-1:0] stage3_bank;
  logic             stage3_clear;
  logic [7:0]       stage3_index;
  vf_fields_t       stage3_fields;
  vf_update_t       stage3_update;
  vf_entry_t        stage3_entry;
  vf_entry_t        previous_entry;

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // STAGE 1 SOURCES
  vf_fields_t stage3_choice;
  vf_fields_t previous_choice;
  vf_fields_t bank_choice;
  vf_fields_t stage3_take;
  vf_fields_t previous_take;
  vf_fields_t bank_take;

  logic [BANKS-1:0]         read_enable;
  logic [BANKS-1:0][63:0]   read_data;
  logic [BANKS-1:0]         read_select;    // bank read at the last edge
  vf_entry_t [2*PAIRS-1:0]  bank_data;
  vf_entry_t [2*PAIRS-1:0]  bank_select;
  vf_entry_t [PAIRS-1:0]    pair_entry;
  vf_entry_t                stage1_entry;

  // STAGE 2 FORWARDING
  vf_entry_t  stage2_base;
  vf_fields_t stage2_hit;

  // SOURCE CHOICE
  // Each field of the stage 1 entry comes from the newest of the write that
  // lands then, the write before it and the bank. The choice is registered in
  // stage 0, so that stage 1 is one AND-OR of gated sources.
  assign stage3_choice = write_fields & {4{read_index == stage2_index}};
  assign previous_choice = stage3_fields & {4{read_index == stage3_index}} & ~stage3_choice;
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
  assign stage3_entry.pointer = stage3_update.pointer;
  assign stage3_entry.rounds = stage3_update.rounds;
  assign stage3_entry.quantum = stage3_update.quantum;
  assign stage3_entry.deficit = finish_deficit(stage3_update.deficit);

  // BANKS
  assign write_data = stage3_clear ? 64'd0 : {2'd0, stage3_entry};
  assign write_mask = stage3_clear ? {64{1'b1}} : {2'd0, field_mask(stage3_fields)};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign read_enable[b] = read_valid & (read_index[7:6] == 2'(b));

    sram_2p_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_index[5:0]),
      .read_data     (read_data[b]),
      .write_enable  (stage3_bank[b]),
      .write_address (stage3_index[5:0]),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    assign bank_data[b] = read_data[b][61:0];
    assign bank_select[b] = field_mask(bank_take & {4{read_select[b]}});
  end

  // An odd bank count leaves the last pair with one bank.
  for (genvar b = BANKS; b < 2 * PAIRS; b++) begin : g_absent
    assign bank_data[b] = '0;
    assign bank_select[b] = '0;
  end

  // READ PAIRS
  // Each pin-facing pair is gated beside its channel, as in the queue banks.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    read_pair #(
      .WIDTH (62)
    ) u_read_pair (
      .first_data    (bank_data[2*p]),
      .first_select  (bank_select[2*p]),
      .second_data   (bank_data[2*p+1]),
      .second_select (bank_select[2*p+1]),
      .pair_data     (pair_entry[p])
    );
  end

  // STAGE 1 ENTRY
  always_comb begin
    stage1_entry = (previous_entry & field_mask(previous_take)) | (stage3_entry & field_mask(stage3_take));
    for (int p = 0; p < PAIRS; p++) begin
      stage1_entry = stage1_entry | pair_entry[p];
    end
  end

  assign stage1_rounds = stage1_entry.rounds;
  assign stage1_pointer = stage1_entry.pointer;

  // STAGE 2 FORWARDING
  always_ff @(posedge clk) begin
    stage2_base <= stage1_entry;
  end

  assign stage2_hit = stage3_fields & {4{stage3_index == stage2_index}};

  always_comb begin
    stage2_entry = stage2_base;
    if (stage2_hit.deficit) begin
      stage2_entry.deficit = stage3_entry.deficit;
    end
    if (stage2_hit.quantum) begin
      stage2_entry.quantum = stage3_entry.quantum;
    end
    if (stage2_hit.rounds) begin
      stage2_entry.rounds = stage3_entry.rounds;
    end
    if (stage2_hit.pointer) begin
      stage2_entry.pointer = stage3_entry.pointer;
    end
  end

  // STAGE 3 WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_bank <= '0;
      stage3_clear <= 1'b0;
      stage3_fields <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        stage3_bank[b] <= clearing | ((|write_fields) & (stage2_index[7:6] == 2'(b)));
      end
      stage3_clear <= clearing;
      stage3_fields <= write_fields;
    end
  end

  always_ff @(posedge clk) begin
    stage3_index <= clearing ? {2'd0, clear_row} : stage2_index;
    stage3_update <= write_update;
    previous_entry <= stage3_entry;
  end

endmodule
