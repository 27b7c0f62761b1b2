// =============================================================================
// tb_run_directed.svh  Directed cases from the reference model
// =============================================================================

  localparam int    DIRECTED_WORDS = 4096;
  localparam string DIRECTED_FILE  = "tests/cases/directed.hex";

  logic [63:0] directed_records [DIRECTED_WORDS];

  // Register word index of a COUNT or CLEAR record, as a byte address
  function automatic logic [15:0] record_address(input logic [63:0] record);
    return {6'b0, record[39:32], 2'b00};
  endfunction

  task automatic expect_record_field(input int case_number, input logic [63:0] record,
                                     input string field, input logic [63:0] word,
                                     input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      fail($sformatf("case %0d: tenant %0d %s %0d, expected %0d (%s)", case_number,
                     record[57:48], field, $signed(value), $signed(expected), word_text(word)));
    end
  endtask

  task automatic run_directed;
    int          case_number = 0;
    bit          ended       = 1'b0;
    logic [63:0] record;
    logic [63:0] word;
    int          tenant;

    foreach (directed_records[i]) directed_records[i] = '0;
    $readmemh(DIRECTED_FILE, directed_records);
    if (directed_records[0][63:60] == 4'h0) begin
      fail($sformatf("no records read from %s", DIRECTED_FILE));
      return;
    end

    // Grants are taken only inside RUN records
    ready_percent = 0;
    core_wait(2);

    for (int index = 0; index < DIRECTED_WORDS && !ended; index++) begin
      record = directed_records[index];
      tenant = int'(record[57:48]);
      if (tenant >= tenant_count && record[63:60] inside {[4'h1:4'h3], [4'h8:4'hA]}) begin
        fail($sformatf("case %0d names tenant %0d, beyond the design's %0d tenants", case_number,
                       tenant, tenant_count));
        return;
      end
      case (record[63:60])
        4'h1: tenant_setup(tenant, int'(record[44:40]), int'(record[36:32]),
                           int'(signed'(record[16:0])));
        4'h2: enq_push(tenant, int'(record[13:0]), int'(record[39:32]));
        4'h3: expect_grant(tenant, int'(record[12:0]), int'(record[47:32]));
        4'h4: reg_wr(ADDR_SHIFT, 32'(record[2:0]));
        4'h5: rate_class_write(int'(record[36:32]), int'(record[15:0]), int'(record[31:16]));
        4'h6: reg_wr(ADDR_EPOCH_LEN, 32'(record[15:0]));
        4'h7: begin
          enq_wait_empty(4000);
          ready_percent = 100;
          core_wait(int'(record[31:0]));
          ready_percent = 0;
          core_wait(2);
          wait_expected(0, $sformatf("case %0d, end of RUN", case_number));
        end
        4'h8: begin
          tenant_read(tenant, word);
          expect_record_field(case_number, record, "backlog", word, 32'(word[23:0]),
                              32'(record[23:0]));
        end
        4'h9: begin
          tenant_read(tenant, word);
          expect_record_field(case_number, record, "credit", word, 32'(word_credit(word)),
                              32'(int'(signed'(record[16:0]))));
        end
        4'hA: begin
          tenant_read(tenant, word);
          expect_record_field(case_number, record, "deficit", word, 32'(word[53:41]),
                              32'(record[12:0]));
        end
        4'hB: reg_expect(record_address(record), record[31:0],
                         $sformatf("case %0d, register 0x%04h", case_number, record_address(record)));
        4'hC: reg_wr(record_address(record), 32'h0);
        4'hD: begin
          enq_wait_empty(4000);
          ready_percent = 100;
          core_wait(int'(record[31:0]));
          timed_armed = 1'b1;
        end
        4'hE: case_number = int'(record[31:0]);
        4'hF: ended = 1'b1;
        default: begin
          fail($sformatf("record %0d has unknown kind 0x%0h", index, record[63:60]));
          ended = 1'b1;
        end
      endcase
    end

    if (!ended) fail("directed cases end without an END record");
    note($sformatf("%0d directed cases played", case_number));
  endtask
