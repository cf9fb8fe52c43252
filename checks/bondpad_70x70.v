// Bond pad with no behaviour, since the kit gives no simulation model of it.
module bondpad_70x70 (pad);
    inout pad;
endmodule
