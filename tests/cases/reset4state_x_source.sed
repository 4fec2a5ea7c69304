0,/data_out <= 16'd0;/s//data_out <= 16'bx;/
