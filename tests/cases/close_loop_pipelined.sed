/\\joined\$_DFF[A-Z0-9_]*  *(/,/);/s/\.Q(joined)/.Q(joined_early)/
/\\joined\$_DFF[A-Z0-9_]*  *(/i\
  wire joined_early;\
  sg13g2_dfrbpq_1 pipeline_joined (\
    .CLK(clock),\
    .D(joined_early),\
    .Q(joined),\
    .RESET_B(reset_n)\
  );
