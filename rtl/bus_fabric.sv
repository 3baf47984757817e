// Register bus decode from the bridge to the global targets and the eight port slices.
module bus_fabric
  import tgen_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,              // por only

  // MASTER
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [23:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [1:0]       bus_status,
  output logic [31:0]      bus_rdata,

  // TARGET RESETS
  input  logic             timebase_ready,     // rst_core released
  input  logic             slice_ready,        // rst_core and rst_tx released

  // GLOBAL TARGETS
  output logic             global_req,
  output logic             timebase_req,
  output logic             phy_req,
  output logic             global_write,
  output logic [23:0]      global_addr,
  output logic [31:0]      global_wdata,
  input  logic             global_ack,
  input  logic [1:0]       global_status,
  input  logic [31:0]      global_rdata,
  input  logic             timebase_ack,
  input  logic [1:0]       timebase_status,
  input  logic [31:0]      timebase_rdata,
  input  logic             phy_ack,
  input  logic [1:0]       phy_status,
  input  logic [31:0]      phy_rdata,

  // PORT SLICES
  // The request leaves in registers with one copy for each half of the chip,
  // because the slices sit at the left and right edges.
  output logic [7:0]       slice_req,
  output logic [1:0]       slice_write,        // [0] ports 0 to 3, [1] ports 4 to 7
  output logic [1:0][19:0] slice_addr,
  output logic [1:0][31:0] slice_wdata,
  input  logic [7:0]       slice_ack,
  input  logic [7:0][1:0]  slice_status,
  input  logic [7:0][31:0] slice_rdata
);
  // A slice takes its request through an input register and a select
  // register and answers through an output register and one more stage here,
  // so its answer comes four cycles later. Two more cycles keep a margin, and
  // an answer in the time-out cycle still wins.
  localparam int TIMEOUT       = 32;
  localparam int SLICE_TIMEOUT = TIMEOUT + 6;

  typedef enum logic [1:0] {IDLE, WAIT, ANSWER} state_t;
  typedef enum logic [1:0] {TARGET_GLOBAL, TARGET_TIMEBASE, TARGET_PHY, TARGET_SLICE} target_t;

  // DECODE
  logic [3:0] window;
  logic [2:0] port;
  logic       is_slice, is_global, is_timebase, is_phy;

  assign window      = bus_addr[23:20];
  assign port        = 3'(window - 4'd1);
  assign is_slice    = window >= 4'd1 && window <= 4'd8;
  assign is_global   = window == WIN_GLOBAL && bus_addr[19:8] == GBL_CONTROL;
  assign is_timebase = window == WIN_GLOBAL && bus_addr[19:8] == GBL_TIMEBASE;
  assign is_phy      = window == WIN_GLOBAL && bus_addr[19:8] == GBL_PHY;

  // SLICE RESPONSE STAGE
  logic             stage_ack;
  logic [1:0]       stage_status;
  logic [31:0]      stage_rdata;

  // RESPONSE
  state_t      state;
  target_t     target;
  logic [2:0]  target_port;
  logic [5:0]  timer;
  logic        answer_ack;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;

  always_comb begin
    answer_ack    = 1'b0;
    answer_status = BUS_OK;
    answer_rdata  = '0;
    unique case (target)
      TARGET_GLOBAL:   begin answer_ack = global_ack;   answer_status = global_status;   answer_rdata = global_rdata;   end
      TARGET_TIMEBASE: begin answer_ack = timebase_ack; answer_status = timebase_status; answer_rdata = timebase_rdata; end
      TARGET_PHY:      begin answer_ack = phy_ack;      answer_status = phy_status;      answer_rdata = phy_rdata;      end
      TARGET_SLICE:    begin answer_ack = stage_ack;    answer_status = stage_status;    answer_rdata = stage_rdata;    end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      target       <= TARGET_GLOBAL;
      target_port  <= '0;
      timer        <= '0;
      bus_ack      <= 1'b0;
      bus_status   <= BUS_OK;
      bus_rdata    <= '0;
      global_req   <= 1'b0;
      timebase_req <= 1'b0;
      phy_req      <= 1'b0;
      global_write <= 1'b0;
      global_addr  <= '0;
      global_wdata <= '0;
      slice_req    <= '0;
      slice_write  <= '0;
      slice_addr   <= '0;
      slice_wdata  <= '0;
    end else begin
      bus_ack      <= 1'b0;
      global_req   <= 1'b0;
      timebase_req <= 1'b0;
      phy_req      <= 1'b0;
      slice_req    <= '0;

      unique case (state)
        IDLE:
          if (bus_req) begin
            timer        <= '0;
            target_port  <= port;
            bus_status   <= BUS_UNMAPPED;
            bus_rdata    <= '0;
            global_write <= bus_write;
            global_addr  <= bus_addr;
            global_wdata <= bus_wdata;
            if (is_slice) begin
              target <= TARGET_SLICE;
              if (!slice_ready) begin
                bus_status <= BUS_IN_RESET;
                state      <= ANSWER;
              end else begin
                slice_req[port]      <= 1'b1;
                slice_write[port[2]] <= bus_write;
                slice_addr[port[2]]  <= bus_addr[19:0];
                slice_wdata[port[2]] <= bus_wdata;
                state                <= WAIT;
              end
            end else if (is_timebase) begin
              target <= TARGET_TIMEBASE;
              if (!timebase_ready) begin
                bus_status <= BUS_IN_RESET;
                state      <= ANSWER;
              end else begin
                timebase_req <= 1'b1;
                state        <= WAIT;
              end
            end else if (is_global) begin
              target     <= TARGET_GLOBAL;
              global_req <= 1'b1;
              state      <= WAIT;
            end else if (is_phy) begin
              target  <= TARGET_PHY;
              phy_req <= 1'b1;
              state   <= WAIT;
            end else begin
              state <= ANSWER;
            end
          end

        WAIT: begin
          timer <= timer + 6'd1;
          if (answer_ack) begin
            bus_ack    <= 1'b1;
            bus_status <= answer_status;
            bus_rdata  <= answer_rdata;
            state      <= IDLE;
          end else if ((target == TARGET_SLICE && !slice_ready) || (target == TARGET_TIMEBASE && !timebase_ready)) begin
            bus_ack    <= 1'b1;
            bus_status <= BUS_IN_RESET;
            state      <= IDLE;
          end else if (int'(timer) == (target == TARGET_SLICE ? SLICE_TIMEOUT : TIMEOUT)) begin
            bus_ack    <= 1'b1;
            bus_status <= BUS_UNMAPPED;
            state      <= IDLE;
          end
        end

        ANSWER: begin
          bus_ack <= 1'b1;
          state   <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_ack    <= 1'b0;
      stage_status <= BUS_OK;
      stage_rdata  <= '0;
    end else begin
      stage_ack    <= slice_ack[target_port] & (state == WAIT) & (target == TARGET_SLICE);
      stage_status <= slice_status[target_port];
      stage_rdata  <= slice_rdata[target_port];
    end
endmodule
