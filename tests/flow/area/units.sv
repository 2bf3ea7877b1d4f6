module mac_port;
endmodule

module front_lane;
endmodule
