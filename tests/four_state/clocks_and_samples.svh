// Clocks, cycle counts and the unknown-sample counter of both reset benches

  // clocks
  always #CORE_HALF_PERIOD core_clk = ~core_clk;

  initial begin
    #RING_PHASE;
    forever #RING_HALF_PERIOD ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // checks
  int core_samples = 0;
  int core_unknown = 0;
  int ring_samples = 0;
  int ring_unknown = 0;

  task automatic sample(input string name, input logic [127:0] value, inout int unknown);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("four_state: %s unknown at %0t ps", name, $time);
      end
      unknown++;
    end
  endtask
