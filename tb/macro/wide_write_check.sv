// Check of every group write-back to a wide SRAM: the half that it did not merge equals the stored half.
module wide_write_check (
  input logic         clk,
  input logic         rst,
  input logic         macro_clk,
  input logic         ce,
  input logic         we,
  input logic [7:0]   address,
  input logic [255:0] data,
  input logic [255:0] stored,       // the model's word at address, before this edge's write
  input logic         group_write,
  input logic         write_half
);

  // ARMING
  // The checks start with the first reset; the start value holds also where the simulator starts
  // every other register at random.
  logic armed = 1'b0;
  bit   seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // EVERY WRITE AT THE MACRO EDGE
  // The model's write lands after this edge, so stored is still the word that the write replaces.
  always @(posedge macro_clk) begin
    if (armed && rst === 1'b0 && ce !== 1'b0) begin
      if ($isunknown(ce) || $isunknown(we)) begin
        $error("macro enable or write enable unknown (ce %b, we %b) at %0t", ce, we, $time);
      end else if (we && $isunknown(group_write)) begin
        $error("write to word %h with its kind unknown at %0t", address, $time);
      end else if (we && group_write) begin
        if ($isunknown(write_half) || $isunknown(address)) begin
          $error("group write-back with half %b to word %h at %0t", write_half, address, $time);
        end else if (write_half ? data[127:0] !== stored[127:0] : data[255:128] !== stored[255:128]) begin
          $error("group write-back to word %h merges half %0d but puts %h in half %0d, which holds %h, at %0t",
                 address, write_half, write_half ? data[127:0] : data[255:128], !write_half,
                 write_half ? stored[127:0] : stored[255:128], $time);
        end else if (!seen) begin
          seen = 1'b1;
          $display("NOTE %m: first group write-back checked at %0t", $time);
        end
      end
    end
  end

endmodule

// Every wide bank's controller gets the check. Netlists have no such module, so the bind is empty there.
bind bank_wide wide_write_check u_write_check (
  .clk         (clk),
  .rst         (rst),
  .macro_clk   (u_bank.u_macro.clk),
  .ce          (u_bank.u_macro.ce_in),
  .we          (u_bank.u_macro.we_in),
  .address     (u_bank.u_macro.addr_in),
  .data        (u_bank.u_macro.wd_in),
  .stored      (u_bank.u_macro.mem[u_bank.u_macro.addr_in]),
  .group_write (group_write_pin),
  .write_half  (write_half_pin)
);
