// Read port arbiter for data banks and mask macros

module tcu_bank_arbiter (
  input  logic                clk,
  input  logic                rst_n,

  // Drain pass, every port
  input  logic                drain_request,
  input  logic [6:0]          drain_entry,
  input  logic [4:0]          drain_mask_entry,

  // Store merge read
  input  logic                store_request,
  input  logic [3:0]          store_banks,
  input  logic [6:0]          store_entry,
  output logic                store_grant,

  // Verify pass
  input  logic                verify_request,
  input  logic [3:0]          verify_banks,
  input  logic [6:0]          verify_entry,
  output logic                verify_grant,

  // Load pipes
  input  logic [1:0]          load_request,
  input  logic [1:0][6:0]     load_need,
  input  logic [1:0][6:0]     load_entry,
  input  logic [1:0][4:0]     load_mask_entry,
  input  logic [1:0]          load_urgent,
  output logic [1:0]          load_grant,

  // Macro read ports
  output logic [3:0]          bank_read_enable,
  output logic [3:0][6:0]     bank_read_address,
  output logic [2:0]          mask_read_enable,
  output logic [2:0][4:0]     mask_read_address
);

  logic last_load;
  logic first;

  // The pipe not granted last time goes first
  assign first = !last_load;

  logic       request_a;
  logic       request_b;
  logic       urgent_a;
  logic       urgent_b;
  logic [6:0] need_a;
  logic [6:0] need_b;

  assign request_a = load_request[first];
  assign request_b = load_request[!first];
  assign urgent_a = load_urgent[first];
  assign urgent_b = load_urgent[!first];
  assign need_a = load_need[first];
  assign need_b = load_need[!first];

  // Find pairwise conflicts
  logic conflict_ab;
  logic conflict_as;
  logic conflict_bs;
  logic conflict_av;
  logic conflict_bv;
  logic conflict_sv;

  assign conflict_ab = |(need_a & need_b);
  assign conflict_as = |(need_a[3:0] & store_banks);
  assign conflict_bs = |(need_b[3:0] & store_banks);
  assign conflict_av = |(need_a[3:0] & verify_banks);
  assign conflict_bv = |(need_b[3:0] & verify_banks);
  assign conflict_sv = |(store_banks & verify_banks);

  // Grant in priority order
  logic grant_urgent_a;
  logic grant_urgent_b;
  logic grant_store;
  logic grant_verify;
  logic grant_normal_a;
  logic grant_normal_b;
  logic grant_a;
  logic grant_b;

  assign grant_urgent_a = request_a & urgent_a & !drain_request;
  assign grant_urgent_b = request_b & urgent_b & !drain_request & !(grant_urgent_a & conflict_ab);
  assign grant_store = store_request & !drain_request & !(grant_urgent_a & conflict_as)
                       & !(grant_urgent_b & conflict_bs);
  assign grant_verify = verify_request & !drain_request & !(grant_urgent_a & conflict_av)
                        & !(grant_urgent_b & conflict_bv) & !(grant_store & conflict_sv);
  assign grant_normal_a = request_a & !urgent_a & !drain_request & !(grant_urgent_b & conflict_ab)
                          & !(grant_store & conflict_as) & !(grant_verify & conflict_av);
  assign grant_normal_b = request_b & !urgent_b & !drain_request & !(grant_urgent_a & conflict_ab)
                          & !(grant_store & conflict_bs) & !(grant_verify & conflict_bv)
                          & !(grant_normal_a & conflict_ab);

  assign grant_a = grant_urgent_a | grant_normal_a;
  assign grant_b = grant_urgent_b | grant_normal_b;
  assign store_grant = grant_store;
  assign verify_grant = grant_verify;
  assign load_grant[0] = first ? grant_b : grant_a;
  assign load_grant[1] = first ? grant_a : grant_b;

  // Remember the last pipe granted alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_load <= 1'b1;
    end else if (load_grant[0] != load_grant[1]) begin
      last_load <= load_grant[1];
    end
  end

  // Steer data bank addresses
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic by_store;
    logic by_verify;
    logic [1:0] by_load;

    assign by_store = grant_store & store_banks[bank];
    assign by_verify = grant_verify & verify_banks[bank];
    assign by_load[0] = load_grant[0] & load_need[0][bank];
    assign by_load[1] = load_grant[1] & load_need[1][bank];

    assign bank_read_enable[bank] = drain_request | by_store | by_verify | |by_load;
    assign bank_read_address[bank] = (drain_entry & {7{drain_request}})
                                     | (store_entry & {7{by_store}})
                                     | (verify_entry & {7{by_verify}})
                                     | (load_entry[0] & {7{by_load[0]}})
                                     | (load_entry[1] & {7{by_load[1]}});
  end

  // Steer mask macro addresses
  for (genvar mask = 0; mask < 3; mask++) begin : g_mask
    logic [1:0] by_load;

    assign by_load[0] = load_grant[0] & load_need[0][4 + mask];
    assign by_load[1] = load_grant[1] & load_need[1][4 + mask];

    assign mask_read_enable[mask] = drain_request | |by_load;
    assign mask_read_address[mask] = (drain_mask_entry & {5{drain_request}})
                                     | (load_mask_entry[0] & {5{by_load[0]}})
                                     | (load_mask_entry[1] & {5{by_load[1]}});
  end

endmodule
