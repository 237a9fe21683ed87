# No coefficient word reuse, every position reads its macro
s/assign reuse = [^;]*;/assign reuse = 1'b0;/
    or die "no_reuse: no reuse term in the lane\n";
