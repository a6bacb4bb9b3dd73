cd veq_top
connect -port u_ring rst_n 1'b1
cd ..
