// Socket side of the simulation transport, called from tb_pod through DPI-C

#include <arpa/inet.h>
#include <cerrno>
#include <cstdio>
#include <cstring>
#include <fcntl.h>
#include <netinet/in.h>
#include <netinet/tcp.h>
#include <string>
#include <sys/select.h>
#include <sys/socket.h>
#include <unistd.h>

#include "svdpi.h"

namespace {

// Kernel buffers are kept small, so a host that stops reading fills them quickly and
// the FT232H model's TXE# takes over the flow control.
const int kernel_buffer = 4096;
const int chunk = 256;

struct Socket {
    int listener = -1;
    int connection = -1;
    int port = 0;
};

Socket data;
Socket control;

unsigned char receive_buffer[chunk];
int receive_head = 0;
int receive_count = 0;

unsigned char send_buffer[chunk];
int send_count = 0;

bool data_closed = false;
bool reconnect = false;
int data_connections = 0;
std::string control_input;
std::string control_output;
std::string command;

// Response bytes the pod still owes, from the opcodes of the bytes handed to it. The
// bridge adds nothing to the stream; the count only tells the testbench that the
// simulation is not idle while a command is unanswered.
long long owed = 0;
int pending_opcode = -1;
int argument_left = 0;
unsigned argument_count = 0;
int argument_index = 0;

void follow_host_byte(unsigned value) {
    if (argument_left > 0) {
        if (pending_opcode == 0x03 && argument_index >= 5)
            argument_count |= value << (8 * (argument_index - 5));
        argument_index++;
        if (--argument_left == 0 && pending_opcode == 0x03)
            owed += 1 + 4LL * (argument_count == 0 ? 65536 : argument_count);
        return;
    }
    pending_opcode = int(value);
    argument_index = 0;
    argument_count = 0;
    switch (value) {
    case 0x01: argument_left = 6; owed += 1; break;
    case 0x02: argument_left = 2; owed += 5; break;
    case 0x03: argument_left = 7; break;
    default: argument_left = 0; owed += 1; break;
    }
}

int open_listener(Socket &socket_state, int port) {
    int fd = socket(AF_INET, SOCK_STREAM, 0);
    if (fd < 0) return -1;
    int one = 1;
    setsockopt(fd, SOL_SOCKET, SO_REUSEADDR, &one, sizeof one);
    setsockopt(fd, SOL_SOCKET, SO_RCVBUF, &kernel_buffer, sizeof kernel_buffer);
    setsockopt(fd, SOL_SOCKET, SO_SNDBUF, &kernel_buffer, sizeof kernel_buffer);
    sockaddr_in address {};
    address.sin_family = AF_INET;
    address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    address.sin_port = htons(uint16_t(port));
    if (bind(fd, reinterpret_cast<sockaddr *>(&address), sizeof address) < 0 || listen(fd, 1) < 0) {
        std::perror("pod_socket");
        close(fd);
        return -1;
    }
    socklen_t length = sizeof address;
    getsockname(fd, reinterpret_cast<sockaddr *>(&address), &length);
    fcntl(fd, F_SETFL, O_NONBLOCK);
    socket_state.listener = fd;
    socket_state.port = ntohs(address.sin_port);
    return socket_state.port;
}

void take_connection(Socket &socket_state) {
    int fd = accept(socket_state.listener, nullptr, nullptr);
    if (fd < 0) return;
    int one = 1;
    setsockopt(fd, IPPROTO_TCP, TCP_NODELAY, &one, sizeof one);
    fcntl(fd, F_SETFL, O_NONBLOCK);
    socket_state.connection = fd;
    if (&socket_state == &data) data_connections++;
}

void drop_connection(Socket &socket_state) {
    if (socket_state.connection >= 0) close(socket_state.connection);
    socket_state.connection = -1;
}

// With reconnect set, a closed data connection only waits for the next client. The
// command parse starts afresh and pod bytes are dropped until then, as the hardware
// transport purges the FT232H's buffers when it opens.
void close_data() {
    drop_connection(data);
    receive_head = receive_count = 0;
    send_count = 0;
    if (reconnect) {
        owed = 0;
        pending_opcode = -1;
        argument_left = 0;
    } else {
        data_closed = true;
    }
}

void flush_data() {
    int done = 0;
    while (done < send_count && data.connection >= 0) {
        ssize_t sent = send(data.connection, send_buffer + done, size_t(send_count - done), MSG_NOSIGNAL);
        if (sent > 0) done += int(sent);
        else if (sent < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) break;
        else if (sent < 0 && errno == EINTR) continue;
        else {
            close_data();
            return;
        }
    }
    std::memmove(send_buffer, send_buffer + done, size_t(send_count - done));
    send_count -= done;
}

void flush_control() {
    while (!control_output.empty() && control.connection >= 0) {
        ssize_t sent = send(control.connection, control_output.data(), control_output.size(), MSG_NOSIGNAL);
        if (sent > 0) control_output.erase(0, size_t(sent));
        else if (sent < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) break;
        else if (sent < 0 && errno == EINTR) continue;
        else {
            drop_connection(control);
            control_output.clear();
            control_input.clear();
        }
    }
}

void read_control() {
    char text[chunk];
    while (control.connection >= 0) {
        ssize_t got = recv(control.connection, text, sizeof text, 0);
        if (got > 0) control_input.append(text, size_t(got));
        else if (got < 0 && errno == EINTR) continue;
        else if (got < 0 && (errno == EAGAIN || errno == EWOULDBLOCK)) break;
        else {
            // A closed control connection is dropped and a new client may connect.
            drop_connection(control);
            control_input.clear();
            control_output.clear();
        }
    }
}

}  // namespace

extern "C" {

// Opens both listeners and writes the port lines. Returns 0, or -1 on an error.
int pod_socket_open(int data_port, int control_port, const char *port_file) {
    if (open_listener(data, data_port) < 0 || open_listener(control, control_port) < 0) return -1;
    std::printf("pod_socket %d\npod_control %d\n", data.port, control.port);
    std::fflush(stdout);
    if (port_file && port_file[0]) {
        // written under another name and renamed, so a reader never sees half a file
        std::string temporary = std::string(port_file) + ".part";
        FILE *file = std::fopen(temporary.c_str(), "w");
        if (!file) return -1;
        std::fprintf(file, "pod_socket %d\npod_control %d\n", data.port, control.port);
        std::fclose(file);
        if (std::rename(temporary.c_str(), port_file) != 0) return -1;
    }
    return 0;
}

// Blocks in wall time until the host has opened the data connection. A control
// connection that arrives first is taken too.
void pod_socket_accept() {
    while (data.connection < 0) {
        fd_set readable;
        FD_ZERO(&readable);
        FD_SET(data.listener, &readable);
        if (control.connection < 0) FD_SET(control.listener, &readable);
        int top = data.listener > control.listener ? data.listener : control.listener;
        if (select(top + 1, &readable, nullptr, nullptr, nullptr) < 0 && errno != EINTR) return;
        if (control.connection < 0 && FD_ISSET(control.listener, &readable)) take_connection(control);
        if (FD_ISSET(data.listener, &readable)) take_connection(data);
    }
}

// Next host byte for the FT232H receive FIFO: 0 to 255, -1 when none is waiting.
int pod_socket_receive() {
    if (receive_head == receive_count && data.connection >= 0) {
        ssize_t got = recv(data.connection, receive_buffer, sizeof receive_buffer, 0);
        receive_head = 0;
        receive_count = 0;
        if (got > 0) receive_count = int(got);
        else if (got == 0 || (errno != EAGAIN && errno != EWOULDBLOCK && errno != EINTR))
            close_data();
    }
    if (receive_head == receive_count) return -1;
    unsigned value = receive_buffer[receive_head++];
    follow_host_byte(value);
    return int(value);
}

// Takes one pod byte for the host: 1 when taken, 0 when the buffers are full.
int pod_socket_send(int value) {
    if (data.connection < 0) return data_closed || reconnect ? 1 : 0;
    if (send_count == chunk) flush_data();
    if (send_count == chunk) return 0;
    send_buffer[send_count++] = (unsigned char)value;
    if (owed > 0) owed--;
    return 1;
}

// Once every USB clock: sends what is buffered and serves the control listener.
void pod_socket_poll() {
    flush_data();
    if (reconnect && data.connection < 0) take_connection(data);
    if (control.connection < 0) take_connection(control);
    read_control();
    flush_control();
}

int pod_socket_closed() { return data_closed ? 1 : 0; }

void pod_socket_reconnect(int enable) { reconnect = enable != 0; }

int pod_socket_connections() { return data_connections; }

// Host bytes received and not yet handed on, pod bytes not yet sent, a response not
// yet complete, or a control line read from the socket and not yet taken. Without the
// last, a line read in the same clock as the idle test waits out the idle timeout.
int pod_socket_busy() {
    bool line_waiting = control_input.find('\n') != std::string::npos;
    return receive_head != receive_count || send_count > 0 || owed > 0 || line_waiting ? 1 : 0;
}

// Next complete control line without its end of line, or "" when none.
const char *pod_control_read() {
    size_t end = control_input.find('\n');
    if (end == std::string::npos) return "";
    command = control_input.substr(0, end);
    control_input.erase(0, end + 1);
    if (!command.empty() && command.back() == '\r') command.pop_back();
    return command.c_str();
}

void pod_control_write(const char *line) {
    control_output += line;
    control_output += '\n';
    flush_control();
}

// Blocks in wall time for at most the given milliseconds, or until either connection
// has input or a control client connects.
void pod_socket_wait(int milliseconds) {
    fd_set readable;
    FD_ZERO(&readable);
    int top = -1;
    int watched[4] = {data.connection, control.connection, control.connection < 0 ? control.listener : -1,
                      reconnect && data.connection < 0 ? data.listener : -1};
    for (int fd : watched)
        if (fd >= 0) {
            FD_SET(fd, &readable);
            if (fd > top) top = fd;
        }
    if (top < 0) return;
    timeval limit {milliseconds / 1000, (milliseconds % 1000) * 1000};
    select(top + 1, &readable, nullptr, nullptr, &limit);
}

void pod_socket_close() {
    flush_data();
    flush_control();
    drop_connection(data);
    drop_connection(control);
    if (data.listener >= 0) close(data.listener);
    if (control.listener >= 0) close(control.listener);
    data.listener = control.listener = -1;
}

}  // extern "C"
