s/step <= step + 10'd1;/step <= (step + 10'd1) ^ 10'd2;/
