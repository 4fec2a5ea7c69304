/^      head_stable <= 1'b0;$/d
s/^      head_stable <= \(.*\)$/    end\n  end\n\n  always @(posedge clock) begin\n    begin\n      head_stable <= \1/
