u_tree/u_mul_b/_05745_ its M2 wire shorts the new net u_loader/eco_net160 at (103.39, 83.38), which the first route could not clear in 34 passes
