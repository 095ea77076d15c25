s/count <= count + 48'd1;/count <= {count[47:45], count[44:0] + 45'd1};/
