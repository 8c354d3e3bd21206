package rov_macro_fault;

  string stuck_path = "";
  int    stuck_row = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  // a flattened netlist names the macro with an escaped identifier
  // (\u_serve_counter1.u_macro), so the path is compared without escapes
  function automatic string plain_path(input string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    end
    return plain;
  endfunction

  // The fault path's dot-separated parts must appear in order in the
  // instance path, so that a netlist that renames the wrapper instances
  // (u_u_serve_counter1.u_macro) still matches u_bank2.u_serve_counter1.
  function automatic bit path_matches(input string instance_path);
    string here;
    string wanted;
    string part;
    int from;
    bit found;
    here = plain_path(instance_path);
    wanted = {stuck_path, "."};
    from = 0;
    part = "";
    for (int k = 0; k < wanted.len(); k++) begin
      if (wanted[k] == ".") begin
        if (part != "") begin
          found = 1'b0;
          for (int i = from; i + part.len() <= here.len() && !found; i++) begin
            if (here.substr(i, i + part.len() - 1) == part) begin
              found = 1'b1;
              from = i + part.len();
            end
          end
          if (!found)
            return 1'b0;
        end
        part = "";
      end else begin
        part = {part, wanted.substr(k, k)};
      end
    end
    return 1'b1;
  endfunction

  // operation counts per macro, while the bench counts
  bit counting = 1'b0;
  int reads [string];
  int writes [string];
  bit counter_macro [string];

  function automatic void start_count();
    reads.delete();
    writes.delete();
    counter_macro.delete();
    counting = 1'b1;
  endfunction

  function automatic void count(input string instance_path, input bit is_counter, input bit is_write);
    string name;
    name = plain_path(instance_path);
    counter_macro[name] = is_counter;
    if (is_write)
      writes[name] = writes.exists(name) ? writes[name] + 1 : 1;
    else
      reads[name] = reads.exists(name) ? reads[name] + 1 : 1;
  endfunction

endpackage
