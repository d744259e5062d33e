// Bond pad of the pad ring, a layout cell with no function
module bondpad_70x70 (
  inout pad
);
endmodule
