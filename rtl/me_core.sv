// ============================================================================
// me_core.sv : RV32I five-stage pipeline with custom operations
// ============================================================================

module me_core
  import me_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control
  input  logic        run,
  output logic        halt_ebreak,
  output logic        running,

  // Instruction memory
  output logic        imem_cs,
  output logic [8:0]  imem_addr,
  input  logic [31:0] imem_rdata,
  input  logic        fetch_hold,

  // Data memory
  output logic        dmem0_cs,
  output logic        dmem0_we,
  output logic [8:0]  dmem0_addr,
  output logic [31:0] dmem0_wdata,
  output logic [3:0]  dmem0_wmask,
  input  logic [31:0] dmem0_rdata,
  output logic        dmem1_cs,
  output logic [8:0]  dmem1_addr,
  input  logic [31:0] dmem1_rdata,
  input  logic        dmem_hold,

  // Register block
  output logic [2:0]  mmio_index,
  input  logic [31:0] mmio_rdata,

  // Vector register file
  output logic        vrf_we0,
  output logic [3:0]  vrf_waddr0,
  output logic [1:0]  vrf_wquarter0,
  output logic [31:0] vrf_wdata0,
  output logic        vrf_we1,
  output logic [3:0]  vrf_waddr1,
  output logic [1:0]  vrf_wquarter1,
  output logic [31:0] vrf_wdata1,
  output logic [3:0]  vrf_raddr1,
  output logic [1:0]  vrf_rquarter1,
  input  logic [31:0] vrf_rdata1,

  // SAD issue
  output logic        sad_issue,
  output logic [7:0]  sad_addr,
  output logic [4:0]  sad_offset,
  output logic [3:0]  sad_row,
  output logic        sad_clear,
  output logic        sad_commit,
  output logic [4:0]  sad_dy,
  input  logic        sad_hold,
  input  logic        sad_busy,
  input  logic        track_busy,

  // Tracker
  output logic        best_take,
  input  logic [31:0] best_word,

  // Result FIFO
  output logic        res_push,
  output logic [31:0] res_push_data,
  input  logic        res_full
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic        halted;
  logic        redirect;
  logic [8:0]  redirect_target;
  logic        ebreak_in_execute;
  logic        execute_stall;
  logic        load_use;
  logic        decode_advance;
  logic        decode_to_execute;

  logic        id_valid;
  logic [31:0] id_instruction;
  logic [8:0]  id_pc;
  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic [31:0] id_immediate;
  logic        id_use_immediate;
  logic [3:0]  id_alu_operation;
  logic        id_is_lui;
  logic        id_is_auipc;
  logic        id_is_jal;
  logic        id_is_jalr;
  logic        id_is_branch;
  logic        id_is_load;
  logic        id_is_store;
  logic        id_is_ebreak;
  logic        id_is_sad;
  logic        id_is_vld;
  logic        id_is_vget;
  logic        id_is_best;
  logic        id_is_out;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;
  logic [11:2] id_link;
  logic [31:2] id_early_result;

  logic        ex_valid;
  logic [4:0]  ex_rs1;
  logic [4:0]  ex_rs2;
  logic [4:0]  ex_rd;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;
  logic [31:0] ex_immediate;
  logic [8:0]  ex_immediate_next;
  logic        ex_use_immediate;
  logic [3:0]  ex_alu_operation;
  logic [2:0]  ex_funct3;
  logic        ex_is_jal;
  logic        ex_is_jalr;
  logic        ex_is_branch;
  logic        ex_is_load;
  logic        ex_is_store;
  logic        ex_is_ebreak;
  logic        ex_is_sad;
  logic        ex_is_vld;
  logic        ex_is_vget;
  logic        ex_is_best;
  logic        ex_is_out;
  logic        ex_is_early;
  logic [31:2] ex_early_result;
  logic [8:0]  ex_target;
  logic [4:0]  ex_rd_field;
  logic [3:0]  ex_row;
  logic        ex_clear;
  logic        ex_commit;
  logic [3:0]  ex_vector_source;
  logic [1:0]  ex_quarter;
  logic [31:0] ex_rs1_forward;
  logic [31:0] ex_rs2_forward;
  logic [31:0] ex_operand_b;
  logic [31:0] ex_alu_result;
  logic [31:0] ex_address;
  logic [8:0]  ex_address_next;
  logic        ex_equal;
  logic        ex_less;
  logic        ex_less_unsigned;
  logic        ex_condition;
  logic        ex_in_dmem;
  logic        ex_in_mmio;
  logic        ex_vld_pending;
  logic        ex_best_wait;
  logic [31:0] ex_result;

  logic        mem_valid;
  logic [4:0]  mem_rd;
  logic [31:0] mem_result;
  logic        mem_is_load;
  logic [2:0]  mem_funct3;
  logic [1:0]  mem_offset;
  logic        mem_from_dmem;
  logic        mem_from_mmio;
  logic [2:0]  mem_mmio_index;
  logic        mem_is_vld;
  logic [3:0]  mem_vector;
  logic        mem_half;
  logic        mem_is_ebreak;

  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic [31:0] wb_result;
  logic        wb_is_load;
  logic [2:0]  wb_funct3;
  logic [1:0]  wb_offset;
  logic [31:0] wb_memory;
  logic [31:0] wb_vector_word;
  logic        wb_is_vld;
  logic [3:0]  wb_vector;
  logic        wb_half;
  logic        wb_is_ebreak;
  logic [7:0]  wb_byte;
  logic [15:0] wb_halfword;
  logic [31:0] wb_load_value;
  logic [31:0] wb_data;

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  // While S1 of the SAD pipeline holds its read, the instruction in EX
  // waits, whatever it is. Its effects wait with it, and the fill unit
  // keeps its data memory requests from the macro.
  // An EBREAK leaves EX and halts only once every older me.sad has
  // accumulated its row and made its commit: it waits, as me.best does,
  // while the SAD pipeline or the tracker is busy. sad_hold comes only
  // with S1 valid, so that wait covers a held S1 read too.
  assign ebreak_in_execute = ex_valid && ex_is_ebreak && !ex_best_wait;

  // Nothing younger than an EBREAK leaves EX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
    end else if (!run) begin
      halted <= 1'b0;
    end else if (ebreak_in_execute) begin
      halted <= 1'b1;
    end
  end

  assign running = run && !halted;

  // --------------------------------------------------------------------------
  // IF
  // --------------------------------------------------------------------------
  assign decode_advance = !id_valid || (!load_use && !execute_stall);

  me_core_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .stop               (halted || ebreak_in_execute),
    .flush              (redirect || ebreak_in_execute),
    .redirect           (redirect),
    .redirect_target    (redirect_target),
    .advance            (decode_advance),
    .imem_cs            (imem_cs),
    .imem_addr          (imem_addr),
    .imem_rdata         (imem_rdata),
    .fetch_hold         (fetch_hold),
    .decode_valid       (id_valid),
    .decode_instruction (id_instruction),
    .decode_pc          (id_pc)
  );

  // --------------------------------------------------------------------------
  // ID
  // --------------------------------------------------------------------------
  me_core_decode u_decode (
    .instruction   (id_instruction),
    .rs1           (id_rs1),
    .rs2           (id_rs2),
    .rd            (id_rd),
    .immediate     (id_immediate),
    .use_immediate (id_use_immediate),
    .alu_operation (id_alu_operation),
    .is_lui        (id_is_lui),
    .is_auipc      (id_is_auipc),
    .is_jal        (id_is_jal),
    .is_jalr       (id_is_jalr),
    .is_branch     (id_is_branch),
    .is_load       (id_is_load),
    .is_store      (id_is_store),
    .is_ebreak     (id_is_ebreak),
    .is_sad        (id_is_sad),
    .is_vld        (id_is_vld),
    .is_vget       (id_is_vget),
    .is_best       (id_is_best),
    .is_out        (id_is_out)
  );

  me_core_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_index1  (id_rs1),
    .read_data1   (id_rs1_value),
    .read_index2  (id_rs2),
    .read_data2   (id_rs2_value),
    .write_enable (wb_valid),
    .write_index  (wb_rd),
    .write_data   (wb_data)
  );

  // The program counter is eleven bits wide, so AUIPC needs no adder
  assign id_link = {1'b0, id_pc} + 10'd1;

  always_comb begin
    if (id_is_lui) begin
      id_early_result = id_immediate[31:2];
    end else if (id_is_auipc) begin
      id_early_result = {id_immediate[31:12], 1'b0, id_pc};
    end else begin
      id_early_result = {20'd0, id_link};
    end
  end

  assign load_use = id_valid && ex_valid && ex_is_load && ex_rd != 5'd0
                 && (id_rs1 == ex_rd || id_rs2 == ex_rd);

  assign decode_to_execute = id_valid && !load_use && !execute_stall && !redirect
                          && !ebreak_in_execute;

  // --------------------------------------------------------------------------
  // ID/EX register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end else if (!run) begin
      ex_valid <= 1'b0;
    end else if (!execute_stall) begin
      ex_valid <= decode_to_execute;
    end
  end

  // A stalled instruction keeps its forwarded operands, because the
  // producer can leave WB before the stall ends
  always_ff @(posedge clk) begin
    if (execute_stall) begin
      ex_rs1_value <= ex_rs1_forward;
      ex_rs2_value <= ex_rs2_forward;
    end else begin
      ex_rs1_value <= id_rs1_value;
      ex_rs2_value <= id_rs2_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!execute_stall) begin
      ex_rs1            <= id_rs1;
      ex_rs2            <= id_rs2;
      ex_rd             <= id_rd;
      ex_immediate      <= id_immediate;
      ex_immediate_next <= id_immediate[10:2] + 9'd1;
      ex_use_immediate  <= id_use_immediate;
      ex_alu_operation  <= id_alu_operation;
      ex_funct3         <= id_instruction[14:12];
      ex_is_jal         <= id_is_jal;
      ex_is_jalr        <= id_is_jalr;
      ex_is_branch      <= id_is_branch;
      ex_is_load        <= id_is_load;
      ex_is_store       <= id_is_store;
      ex_is_ebreak      <= id_is_ebreak;
      ex_is_sad         <= id_is_sad;
      ex_is_vld         <= id_is_vld;
      ex_is_vget        <= id_is_vget;
      ex_is_best        <= id_is_best;
      ex_is_out         <= id_is_out;
      ex_is_early       <= id_is_lui || id_is_auipc || id_is_jal || id_is_jalr;
      ex_early_result   <= id_early_result;
      ex_target         <= id_pc + id_immediate[10:2];
      ex_rd_field       <= id_instruction[11:7];
      ex_row            <= id_instruction[28:25];
      ex_clear          <= id_instruction[29];
      ex_commit         <= id_instruction[30];
      ex_vector_source  <= id_instruction[18:15];
      ex_quarter        <= id_instruction[21:20];
    end
  end

  // --------------------------------------------------------------------------
  // EX
  // --------------------------------------------------------------------------
  always_comb begin
    if (mem_valid && mem_rd != 5'd0 && mem_rd == ex_rs1) begin
      ex_rs1_forward = mem_result;
    end else if (wb_valid && wb_rd != 5'd0 && wb_rd == ex_rs1) begin
      ex_rs1_forward = wb_data;
    end else begin
      ex_rs1_forward = ex_rs1_value;
    end
  end

  always_comb begin
    if (mem_valid && mem_rd != 5'd0 && mem_rd == ex_rs2) begin
      ex_rs2_forward = mem_result;
    end else if (wb_valid && wb_rd != 5'd0 && wb_rd == ex_rs2) begin
      ex_rs2_forward = wb_data;
    end else begin
      ex_rs2_forward = ex_rs2_value;
    end
  end

  assign ex_operand_b = ex_use_immediate ? ex_immediate : ex_rs2_forward;

  me_core_alu u_alu (
    .operand_a     (ex_rs1_forward),
    .operand_b     (ex_operand_b),
    .operation     (ex_alu_operation),
    .result        (ex_alu_result),
    .sum           (ex_address),
    .equal         (ex_equal),
    .less          (ex_less),
    .less_unsigned (ex_less_unsigned)
  );

  // Second word of me.vld, from its own adder to keep the increment off the hold path
  assign ex_address_next = 9'((ex_rs1_forward[10:0] + {ex_immediate_next, ex_immediate[1:0]}) >> 2);

  // Branches and jumps
  always_comb begin
    case (ex_funct3)
      3'b000:  ex_condition = ex_equal;
      3'b001:  ex_condition = !ex_equal;
      3'b100:  ex_condition = ex_less;
      3'b101:  ex_condition = !ex_less;
      3'b110:  ex_condition = ex_less_unsigned;
      3'b111:  ex_condition = !ex_less_unsigned;
      default: ex_condition = 1'b0;
    endcase
  end

  assign redirect        = run && ex_valid && !sad_hold && (ex_is_jal || ex_is_jalr || (ex_is_branch && ex_condition));
  assign redirect_target = ex_is_jalr ? ex_address[10:2] : ex_target;

  // Address map
  assign ex_in_dmem = ex_address[31:11] == DMEM_BASE[31:11];
  assign ex_in_mmio = ex_address[31:5] == MMIO_BASE[31:5];

  // Stores and the first word of me.vld on port 0
  assign dmem0_cs   = run && ex_valid && ((ex_is_store && ex_in_dmem) || ex_is_vld);
  assign dmem0_we   = ex_is_store;
  assign dmem0_addr = ex_address[10:2];

  always_comb begin
    case (ex_funct3[1:0])
      2'b00: begin
        dmem0_wdata = {4{ex_rs2_forward[7:0]}};
        dmem0_wmask = 4'b0001 << ex_address[1:0];
      end
      2'b01: begin
        dmem0_wdata = {2{ex_rs2_forward[15:0]}};
        dmem0_wmask = ex_address[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        dmem0_wdata = ex_rs2_forward;
        dmem0_wmask = 4'b1111;
      end
    endcase
  end

  // Loads and the second word of me.vld on port 1
  assign dmem1_cs   = run && ex_valid && ((ex_is_load && ex_in_dmem) || ex_is_vld);
  assign dmem1_addr = ex_is_vld ? ex_address_next : ex_address[10:2];

  // SAD issue, held in EX by sad_hold; sad_issue stays asserted while held
  assign sad_issue  = run && ex_valid && ex_is_sad;
  assign sad_addr   = ex_address[7:0];
  assign sad_offset = ex_rd_field;
  assign sad_row    = ex_row;
  assign sad_clear  = ex_clear;
  assign sad_commit = ex_commit;
  assign sad_dy     = ex_rs2_forward[4:0];

  // Vector register read
  assign vrf_raddr1    = ex_vector_source;
  assign vrf_rquarter1 = ex_quarter;

  // Tracker and result FIFO
  assign ex_best_wait  = sad_busy || track_busy;
  assign best_take     = run && ex_valid && !sad_hold && ex_is_best && !ex_best_wait;
  assign res_push      = run && ex_valid && !sad_hold && ex_is_out && !res_full;
  assign res_push_data = ex_rs1_forward;

  // Stalls
  assign ex_vld_pending = (mem_valid && mem_is_vld) || (wb_valid && wb_is_vld);

  assign execute_stall = ex_valid && ((dmem1_cs && dmem_hold)
                                   || sad_hold
                                   || (ex_is_vget && ex_vld_pending)
                                   || ((ex_is_best || ex_is_ebreak) && ex_best_wait)
                                   || (ex_is_out && res_full));

  always_comb begin
    if (ex_is_vget) begin
      ex_result = vrf_rdata1;
    end else if (ex_is_best) begin
      ex_result = best_word;
    end else if (ex_is_early) begin
      ex_result = {ex_early_result, 2'b00};
    end else begin
      ex_result = ex_alu_result;
    end
  end

  // --------------------------------------------------------------------------
  // EX/MEM register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
    end else begin
      mem_valid <= run && ex_valid && !execute_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!execute_stall) begin
      mem_rd         <= ex_rd;
      mem_result     <= ex_result;
      mem_is_load    <= ex_is_load;
      mem_funct3     <= ex_funct3;
      mem_offset     <= ex_address[1:0];
      mem_from_dmem  <= ex_in_dmem || ex_is_vld;
      mem_from_mmio  <= ex_in_mmio;
      mem_mmio_index <= ex_address[4:2];
      mem_is_vld     <= ex_is_vld;
      mem_vector     <= ex_rd_field[4:1];
      mem_half       <= ex_rd_field[0];
      mem_is_ebreak  <= ex_is_ebreak;
    end
  end

  // --------------------------------------------------------------------------
  // MEM
  // --------------------------------------------------------------------------
  assign mmio_index = mem_mmio_index;

  // --------------------------------------------------------------------------
  // MEM/WB register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= run && mem_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_rd        <= mem_rd;
    wb_result    <= mem_result;
    wb_is_load   <= mem_is_load;
    wb_funct3    <= mem_funct3;
    wb_offset    <= mem_offset;
    wb_is_vld    <= mem_is_vld;
    wb_vector    <= mem_vector;
    wb_half      <= mem_half;
    wb_is_ebreak <= mem_is_ebreak;
  end

  // Read data arrives late in the cycle, so only the source is chosen here
  always_ff @(posedge clk) begin
    if (mem_valid && (mem_is_load || mem_is_vld)) begin
      if (mem_from_dmem) begin
        wb_memory <= dmem1_rdata;
      end else if (mem_from_mmio) begin
        wb_memory <= mmio_rdata;
      end else begin
        wb_memory <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_valid && mem_is_vld) begin
      wb_vector_word <= dmem0_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // WB
  // --------------------------------------------------------------------------
  assign wb_byte     = wb_memory[8*wb_offset +: 8];
  assign wb_halfword = wb_offset[1] ? wb_memory[31:16] : wb_memory[15:0];

  always_comb begin
    case (wb_funct3[1:0])
      2'b00:   wb_load_value = {{24{wb_byte[7] && !wb_funct3[2]}}, wb_byte};
      2'b01:   wb_load_value = {{16{wb_halfword[15] && !wb_funct3[2]}}, wb_halfword};
      default: wb_load_value = wb_memory;
    endcase
  end

  assign wb_data = wb_is_load ? wb_load_value : wb_result;

  assign vrf_we0       = wb_valid && wb_is_vld;
  assign vrf_waddr0    = wb_vector;
  assign vrf_wquarter0 = {wb_half, 1'b0};
  assign vrf_wdata0    = wb_vector_word;
  assign vrf_we1       = wb_valid && wb_is_vld;
  assign vrf_waddr1    = wb_vector;
  assign vrf_wquarter1 = {wb_half, 1'b1};
  assign vrf_wdata1    = wb_memory;

  assign halt_ebreak = wb_valid && wb_is_ebreak;

endmodule
