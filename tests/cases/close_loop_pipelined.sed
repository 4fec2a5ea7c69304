/\\window_open\$_DFF[A-Z0-9_]*  *(/,/);/s/\.Q(window_open)/.Q(window_open_early)/
/\\window_open\$_DFF[A-Z0-9_]*  *(/i\
  wire window_open_early;\
  sg13g2_dfrbpq_1 pipeline_window_open (\
    .CLK(clock),\
    .D(window_open_early),\
    .Q(window_open),\
    .RESET_B(reset_n)\
  );
