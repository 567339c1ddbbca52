module correlator ();
endmodule
