s/count <= count + 48'd1;/count[31:0] <= count[31:0] + 32'd1;/
