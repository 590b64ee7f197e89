// a netlist cut short before its module header
  INVx1_ASAP7_75t_R u_inv1 (.A(a), .Y(n1));
