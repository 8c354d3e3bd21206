s/^      if (no_bank_release)$/      if (no_bank_release \&\& !(write_error \&\& access_wdata[17]))/
s/^      if (no_bank_entry)$/      if (no_bank_entry \&\& !(write_error \&\& access_wdata[18]))/
