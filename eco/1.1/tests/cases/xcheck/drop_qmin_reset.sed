/qmin <= 4'd0;/d
