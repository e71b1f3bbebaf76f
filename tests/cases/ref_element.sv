module ref_element;

  typedef struct {
    int cur;
    int prev;
  } tracked_t;

  tracked_t five[5];
  tracked_t eight[8];
  int index;
  int lost;

  function automatic void shift_ref(ref tracked_t w, input int value);
    w.prev = w.cur;
    w.cur = value;
  endfunction

  function automatic tracked_t shift_value(tracked_t w, int value);
    w.prev = w.cur;
    w.cur = value;
    return w;
  endfunction

  function automatic void load();
    foreach (five[k]) five[k] = '{cur: 10 * k, prev: -1};
    foreach (eight[k]) eight[k] = '{cur: 10 * k, prev: -1};
  endfunction

  function automatic void show(string form, int kept, int expected);
    $display("%s: old value %0d, %s", form, kept, kept == expected ? "kept" : "lost");
  endfunction

  // the index comes from a plusarg so that it is not a constant
  initial begin
    if (!$value$plusargs("index=%d", index)) index = 3;

    load();
    shift_ref(five[index], 99);
    shift_ref(eight[index], 99);
    show("ref, 5 elements", five[index].prev, 10 * index);
    show("ref, 8 elements", eight[index].prev, 10 * index);

    load();
    five[index] = shift_value(five[index], 99);
    show("value, 5 elements", five[index].prev, 10 * index);
    lost = five[index].prev != 10 * index || five[index].cur != 99;

    if (lost) $display("CASE FAIL");
    else $display("CASE PASS");
    $finish;
  end

endmodule
