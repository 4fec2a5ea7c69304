/end else if (sending && !last_beat) begin/,/^    end$/ {
  s/beat <= beat + 2'd1;/beat <= (beat + 2'd1) ^ 2'b10;/
  s/beat <= 2'd0;/beat <= 2'd2;/
}
