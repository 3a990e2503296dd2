// ============================================================================
// sdi_ahb_master.sv  Pipelined AHB-Lite master for the bench
// ============================================================================

module sdi_ahb_master
  import sdi_scoreboard_pkg::*;
(
  input  logic        clk_ahb,
  input  logic        hresetn,
  input  logic        judged,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef struct {
    int          id;
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
  } operation_t;

  operation_t  pending[$];
  operation_t  address_op;
  operation_t  data_op;
  bit          address_active;
  bit          data_active;
  int          next_id;
  int          done_count;
  result_t     result_kind[int];
  logic [31:0] result_data[int];
  int          result_waits[int];
  int          data_waits;
  longint      ahb_cycle;
  longint      accepted_at[int];
  bit          hold_idle;

  initial begin
    hsel           = 1'b0;
    haddr          = '0;
    htrans         = TRANS_IDLE;
    hwrite         = 1'b0;
    hsize          = 3'd2;
    hburst         = 3'd0;
    hprot          = 4'b0011;
    hmastlock      = 1'b0;
    hwdata         = '0;
    address_active = 1'b0;
    data_active    = 1'b0;
    next_id        = 0;
    done_count     = 0;
    data_waits     = 0;
    ahb_cycle      = 0;
    hold_idle      = 1'b0;
  end

  // ==========================================================================
  // Bus cycle
  // ==========================================================================

  always @(posedge clk_ahb) begin
    operation_t op;
    ahb_cycle++;
    if (!hresetn) begin
      // The bus resets with the slave, so transfers in flight are lost
      if (data_active) begin
        result_kind[data_op.id] = RESULT_ABORTED;
        result_data[data_op.id] = '0;
        done_count++;
      end
      if (address_active) begin
        pending.push_front(address_op);
      end
      data_active    = 1'b0;
      address_active = 1'b0;
      hsel   <= 1'b0;
      htrans <= TRANS_IDLE;

      // A transfer queued in the reset is on the bus in the first cycle after it
      if (pending.size() > 0) begin
        op             = pending.pop_front();
        address_op     = op;
        address_active = 1'b1;
        hsel   <= 1'b1;
        haddr  <= op.addr;
        htrans <= op.trans;
        hwrite <= op.write;
        hsize  <= op.size;
      end
    end else if (hreadyout) begin
      // Data phase done
      if (data_active) begin
        result_kind[data_op.id]  = hresp ? RESULT_ERROR : RESULT_OKAY;
        result_data[data_op.id]  = hrdata;
        result_waits[data_op.id] = data_waits;
        done_count++;
        data_active = 1'b0;
      end

      // Address phase moves to the data phase
      if (address_active) begin
        data_op        = address_op;
        data_active    = 1'b1;
        data_waits     = 0;
        address_active = 1'b0;
        accepted_at[data_op.id] = ahb_cycle;
        hwdata <= data_op.write ? data_op.data : 32'hDEAD_BEEF;
      end

      // Next address phase
      if (pending.size() > 0) begin
        op             = pending.pop_front();
        address_op     = op;
        address_active = 1'b1;
        hsel   <= 1'b1;
        haddr  <= op.addr;
        htrans <= op.trans;
        hwrite <= op.write;
        hsize  <= op.size;
        hburst <= 3'($urandom_range(0, 7));
        hprot  <= 4'($urandom_range(0, 15));
      end else begin
        hsel   <= 1'b0;
        htrans <= TRANS_IDLE;

        // Open clock gates in test mode load the bridge's request bundle in
        // every cycle, so with hold_idle the bus keeps the last address and
        // direction while idle.
        if (!hold_idle) begin
          haddr  <= 16'($urandom);
          hwrite <= 1'($urandom);
        end
      end
    end else begin
      data_waits++;
    end
  end

  // ==========================================================================
  // Bench tasks
  // ==========================================================================

  function automatic int queue_op(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = TRANS_NONSEQ);
    operation_t op;
    op.id    = next_id;
    op.write = write;
    op.addr  = addr;
    op.data  = data;
    op.size  = size;
    op.trans = trans;
    next_id++;
    pending.push_back(op);
    return op.id;
  endfunction

  task automatic wait_op(input int id);
    while (!result_kind.exists(id)) begin
      @(posedge clk_ahb);
    end
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, output result_t result);
    int id;
    id = queue_op(1'b1, addr, data);
    wait_op(id);
    result = result_kind[id];
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output result_t result);
    int id;
    id = queue_op(1'b0, addr, 32'd0);
    wait_op(id);
    result = result_kind[id];
    data   = result_data[id];
  endtask

  // ==========================================================================
  // Response rules
  // ==========================================================================

  assert property (@(posedge clk_ahb) disable iff (!hresetn || !judged)
                   (hreadyout && hresp) |-> ($past(hresp) && !$past(hreadyout)))
    else fail("ERROR response without its first cycle");

  assert property (@(posedge clk_ahb) disable iff (!hresetn || !judged)
                   (!hreadyout && hresp) |=> hresp)
    else fail("ERROR response shorter than two cycles");

  // With no data phase on the bus the slave is ready and says OKAY
  logic idle_bus;
  assign idle_bus = !data_active;

  assert property (@(posedge clk_ahb) disable iff (!hresetn || !judged) idle_bus |-> (hreadyout && !hresp))
    else fail("slave not ready, or not OKAY, with no transfer");

endmodule
