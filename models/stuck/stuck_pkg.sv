// Instance path matching for the stuck-cell macro models.
package stuck_pkg;

  // The path as a plain string, without the escapes of netlist names.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    foreach (path[index]) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    return plain;
  endfunction

  // Whether the path ends with the target at a name boundary.
  function automatic bit path_match(string path, string target);
    int start;
    start = path.len() - target.len();
    if (target.len() == 0 || start < 0 || path.substr(start, path.len() - 1) != target) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == ".";
  endfunction

endpackage
