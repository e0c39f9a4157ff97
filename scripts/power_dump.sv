// Writes the workload's value changes of one netlist and the cells in it.
module power_dump;

  string file_name;

  initial begin
    if ($value$plusargs("power_vcd=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(2, `POWER_SCOPE);
    end
  end

endmodule
