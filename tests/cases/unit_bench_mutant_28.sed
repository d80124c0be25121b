# Clock gate wrapper fault, sign-off's mutant 28
# Hold GATE at 1 in the capture gate of edge macro 2 of half 1 alone, so that
# its capture register is clocked in every cycle. Every gate shares this file,
# so the gate is found by its instance path.
/^  \/\/ Instantiate the kit's gate cell/i\
  string path;\
  string target = ".u_edge_h1_m2.u_capture_gate";\
  bit    stuck;\
\
  // Find the mutated gate\
  initial begin\
    path = $sformatf("%m");\
    stuck = path.len() > target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target;\
  end\

s/\.GATE\(enable\)/.GATE(stuck ? 1'b1 : enable)/
