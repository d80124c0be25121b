# Block link wrapper fault, sign-off's mutant 26
# Hold the BIST read term of the read flag at 1 in the block links of half 0
# alone, so that a BIST write opens the capture gate too. Both link wrappers
# share this file, so the wrapper is found by its instance path.
/^  logic        capture_clock;/a\
  string       path;\
  string       target = ".u_link_h0";\
  bit          stuck;\
\
  // Find the mutated wrapper\
  initial begin\
    path = $sformatf("%m");\
    stuck = path.len() > target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target;\
  end
s/\(bist_select & bist_read\);/(bist_select \& (stuck ? 1'b1 : bist_read));/
