// Bench checks and random numbers
package bench_pkg;

  int unsigned failures = 0;
  longint unsigned evaluations = 0;
  int rule_evaluations [string];
  int rule_failures [string];

  // Record one named check
  function automatic void check(bit ok, string rule, string detail);
    evaluations++;
    if (rule_evaluations.exists(rule))
      rule_evaluations[rule]++;
    else
      rule_evaluations[rule] = 1;
    if (!ok) begin
      failures++;
      if (rule_failures.exists(rule))
        rule_failures[rule]++;
      else
        rule_failures[rule] = 1;
      if (failures <= 30)
        $display("BENCH FAIL %s: %s", rule, detail);
    end
  endfunction

  // Seed the generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(longint unsigned seed);
    random_state = (seed + 64'h1234_5678) * 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0)
      random_state = 1;
  endfunction

  // Draw 32 random bits (xorshift64)
  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Draw an integer from low to high inclusive
  function automatic int random_range(int low, int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

endpackage
