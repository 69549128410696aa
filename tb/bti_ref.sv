// Term import reference model

`timescale 1ns/1ps

package bti_ref;

  localparam int TABLE_ENTRIES = 512;

  localparam int TYPE_BOND = 0;
  localparam int TYPE_ANGLE = 1;
  localparam int TYPE_DIHEDRAL = 2;

  // Give one coordinate of an atom at a step
  // The full step number enters, not the 4-bit stamp, so a position kept
  // across 16 steps differs from the current one.
  function automatic logic [31:0] coordinate(input logic [19:0] atom, input int unsigned step,
                                             input int unsigned axis);
    logic [31:0] x;
    x = {12'd0, atom} ^ (step * 32'h9e37_79b9) ^ (axis * 32'h7f4a_7c15) ^ 32'h2545_f491;
    x = x ^ (x >> 16);
    x = x * 32'h85eb_ca6b;
    x = x ^ (x >> 13);
    x = x * 32'hc2b2_ae35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Pack x, y and z, x lowest
  function automatic logic [95:0] position(input logic [19:0] atom, input int unsigned step);
    return {coordinate(atom, step, 2), coordinate(atom, step, 1), coordinate(atom, step, 0)};
  endfunction

  // Read entry fields
  function automatic logic [19:0] entry_atom(input logic [127:0] entry, input int m);
    return entry[29*m +: 20];
  endfunction

  function automatic logic [8:0] entry_home(input logic [127:0] entry, input int m);
    return entry[29*m+20 +: 9];
  endfunction

  function automatic int entry_type(input logic [127:0] entry);
    return int'(entry[117:116]);
  endfunction

  function automatic int member_count(input logic [127:0] entry);
    case (entry[117:116])
      2'd0: return 2;
      2'd1: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic bit member_is_local(input logic [127:0] entry, input int m, input logic [8:0] node);
    return entry_home(entry, m) == node;
  endfunction

  function automatic int local_members(input logic [127:0] entry, input logic [8:0] node);
    int count;
    count = 0;
    for (int m = 0; m < member_count(entry); m++)
      if (member_is_local(entry, m, node))
        count++;
    return count;
  endfunction

  function automatic int remote_members(input logic [127:0] entry, input logic [8:0] node);
    return member_count(entry) - local_members(entry, node);
  endfunction

  // Build an entry from its fields
  // Members beyond the type's count keep whatever the caller put there,
  // because the unit must ignore them.
  function automatic logic [127:0] make_entry(input int term_type, input logic [9:0] parameter_index,
                                              input logic [19:0] atoms [4], input logic [8:0] homes [4]);
    logic [127:0] entry;
    entry = '0;
    for (int m = 0; m < 4; m++) begin
      entry[29*m +: 20] = atoms[m];
      entry[29*m+20 +: 9] = homes[m];
    end
    entry[117:116] = 2'(term_type);
    entry[127:118] = parameter_index;
    return entry;
  endfunction

  // Form the dispatch word of one term
  function automatic logic [511:0] expected_word(input logic [127:0] entry, input int index,
                                                 input logic [3:0] stamp, input int unsigned step);
    logic [511:0] word;
    logic [19:0] atom;
    word = '0;
    for (int m = 0; m < member_count(entry); m++) begin
      atom = entry_atom(entry, m);
      for (int c = 0; c < 3; c++)
        word[32*(4*c+m) +: 32] = coordinate(atom, step, c);
      word[384+20*m +: 20] = atom;
    end
    word[475:464] = entry[127:116];
    word[484:476] = 9'(index);
    word[488:485] = stamp;
    return word;
  endfunction

  // List the fields in which two dispatch words differ
  function automatic string word_difference(input logic [511:0] got, input logic [511:0] want);
    string text;
    string axes [3];
    axes[0] = "x";
    axes[1] = "y";
    axes[2] = "z";
    text = "";
    for (int m = 0; m < 4; m++)
      for (int c = 0; c < 3; c++)
        if (got[32*(4*c+m) +: 32] !== want[32*(4*c+m) +: 32])
          text = {text, $sformatf(" %s%0d=%h/%h", axes[c], m, got[32*(4*c+m) +: 32], want[32*(4*c+m) +: 32])};
    for (int m = 0; m < 4; m++)
      if (got[384+20*m +: 20] !== want[384+20*m +: 20])
        text = {text, $sformatf(" id%0d=%h/%h", m, got[384+20*m +: 20], want[384+20*m +: 20])};
    if (got[465:464] !== want[465:464])
      text = {text, $sformatf(" type=%0d/%0d", got[465:464], want[465:464])};
    if (got[475:466] !== want[475:466])
      text = {text, $sformatf(" param=%0d/%0d", got[475:466], want[475:466])};
    if (got[484:476] !== want[484:476])
      text = {text, $sformatf(" index=%0d/%0d", got[484:476], want[484:476])};
    if (got[488:485] !== want[488:485])
      text = {text, $sformatf(" stamp=%0d/%0d", got[488:485], want[488:485])};
    if (got[511:489] !== want[511:489])
      text = {text, $sformatf(" top=%h/%h", got[511:489], want[511:489])};
    return text;
  endfunction

endpackage
