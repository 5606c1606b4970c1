  // zeros after rst_n, then a full-scale step: no unknown output in any cycle, exact words and state
  task automatic run_numerics();
    watchdog_ns = 30.0e6;
    run_case("numerics", 1'b0, 0, 1'b1);
  endtask
