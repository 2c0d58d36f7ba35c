package dfe_macro_log;

  typedef struct {
    string macro;
    bit    write;
    int    word;
  } access_t;

  access_t accesses [$];

  function automatic void note(input string macro, input bit write, input int word);
    accesses.push_back('{macro, write, word});
  endfunction

endpackage
