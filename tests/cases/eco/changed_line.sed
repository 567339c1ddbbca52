s/read_data = {7'd0, 1'b0, buffer_level, 15'd0, clearing}/read_data = {8'd0, buffer_level, 15'd0, clearing}/
