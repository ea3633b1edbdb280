// Bond pad of the flow's platform: a metal plate on the pad's net
module bondpad_70x70 (
    input pad
);
endmodule
