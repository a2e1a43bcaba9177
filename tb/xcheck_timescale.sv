// Time unit of the four-state run

`timescale 1ns/1fs
