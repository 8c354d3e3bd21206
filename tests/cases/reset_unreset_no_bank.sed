/error_no_bank_entry   <= 1'b0;/d
